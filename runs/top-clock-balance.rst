Top: clock delay at the partition pins
======================================

Run: ``make gds-grd_top`` from the clock tree on, 4 threads, then
``make flat-timing``, first on the top of top-spine-density and then with
delay buffers in front of the partitions' clock pins.

Flat timing on the top of top-spine-density met setup and hold, but the
crossing skew was 46.3 ps at SS and 31.4 ps at FF, against the plan's 30 ps.
Every slice's registers were clocked early against the top's: the pairs from
the top into slice 0 read -46 to -15 ps, those out of it +39 to +46 ps, and
slices 1 to 3 about 15 ps less. The late clock arrivals in the flat design
show why:

.. code-block:: text

   u_kernel pin 123.3 regs 2085 median 260.5
   u_slice0 pin 119.1 regs 1238 median 234.8
   u_slice1 pin 134.2 regs 1238 median 250.0
   top      regs  831 median 279.0

The tree balances a partition's pin to the insertion delay of its view. The
slice's view gives 129 ps where the flat design takes 116 ps, and the top's
own registers end up about 19 ps after the kernel's. The top's clock tree stage
now puts buffers (BUFx12f, about 14 ps each at SS) in front of each partition's
clock pin until its arrival has grown by the delay that ``CLOCK_PIN_DELAY``
gives: 15 ps for the kernel, 35 ps for slice 0 and 22 ps for the other slices.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Delay buffers
   * - crossing skew SS / FF (ps)
     - -46.3 / 31.4
     - 24.6 / 18.0
   * - flat setup SS / hold FF (ps)
     - +24.4 / +4.9
     - +24.4 / +6.0
   * - top routed setup / hold, router (ps)
     - +45.2 / +6.0
     - +58.4 / +5.5
   * - buffers added
     - none
     - 10

The figures after the change are from the top with the masked ``reg_ack``,
which was built at the same time. The delays came from one flat run; a
partition whose clock tree changes needs them measured again.
