Top: clock pin delays derived from the partitions
=================================================

Run: a clean ``make gds-grd_top`` (4 threads), then ``make flat-timing``, at
the commit that derives the delays, with the landing columns of
top-landing-columns.

The delays in front of the partitions' clock pins were constants (15 ps for
the kernel, 35 ps for slice 0 and 22 ps for the others) taken from one flat
run (top-clock-balance). A partition whose clock tree changed would have left
the top's balance stale, because the tree balances each pin to the insertion
delay of the partition's view, which differs from its routed tree (129 ps in
the slice's view against 116 ps in the flat design).

Now each partition's views stage also writes the median clock arrival at its
registers from its clock pin, at SS on its extracted parasitics. The top's
clock tree stage measures the median arrival at its own registers, adds the
partition's median to the arrival at each partition's pin, and puts delay
buffers in front of the pin until the gap is within half a buffer (about
7 ps). A rebuilt partition thus moves the delays in the same make run.

.. code-block:: text

   clock delay: top registers median 279.6 ps over 751
   clock delay: u_kernel/clk 10.3 ps later with 1 buffers (11.0 ps asked: pin 135.2, inside 133.4)
   clock delay: u_slice0/clk 14.7 ps later with 1 buffers (19.7 ps asked: pin 148.0, inside 111.9)
   clock delay: u_slice1/clk 29.2 ps later with 2 buffers (22.9 ps asked: pin 144.8, inside 111.9)
   clock delay: u_slice2/clk 29.0 ps later with 2 buffers (24.1 ps asked: pin 143.6, inside 111.9)
   clock delay: u_slice3/clk 29.4 ps later with 2 buffers (32.5 ps asked: pin 135.2, inside 111.9)

.. list-table::
   :header-rows: 1

   * - Figure
     - Constants (top-13)
     - Derived
   * - crossing skew SS / FF (ps)
     - 22.4 / 16.7
     - 24.6 / 17.9
   * - flat setup SS / hold FF (ps)
     - +24.4 / +5.0
     - +24.4 / +5.0
   * - delay buffers
     - 10
     - 8

Both stay under the plan's 30 ps. The worst pair at SS is now the top's
``fill_we`` register into slice 1's ``fill_we_c2``. The buffers come in steps
of about 14 ps, so a partition can be up to half a buffer off its target;
finer delay cells were not tried.
