Slice: fill lane budget from the floorplan
==========================================

Run: both partitions from synthesis on (``make views-grd_slice
views-grd_kernel``, 4 threads each), with the slice's fill lane budget
derived from the floorplan.

The slice's fill lane came with an input delay of 780 ps: the top's fill
budget of 470 ps, 250 ps of top wire and 60 ps of skew. In the top each fill
port sits on the north edge straight above its slice's lane pin, 2.7 um away
(``fill_tdata[11]`` at x = 121.1 um, the pin of slice 0 at 121.6 um), and the
top's timing of the last whole run gave that path 242 ps of setup slack. The
wire allowance is now 50 ps for the port buffer and those few um, and the
budget 580 ps. The lane's window between setup at SS and hold at FF grows by
200 ps.

.. list-table::
   :header-rows: 1

   * - Figure (slice, router's own)
     - Budget 780 ps
     - Budget 580 ps
   * - WNS at SS (ps)
     - +0.1
     - +35.2
   * - hold at FF (ps)
     - +0.3
     - +9.4

The kernel was rebuilt with it, because both partitions share one height;
its outline did not change.

Both partitions then had a whole sign-off run (run route-5, 4 cores each,
``--record``), the slice fed at the landing points of slice 3 and the kernel
at its landing points, both taken from the routed top of top-clock-balance. Both sign
off:

.. code-block:: text

   SIGNOFF PASS grd_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS grd_kernel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - grd_slice
     - grd_kernel
   * - setup SS / hold FF (ps)
     - +44.1 / +2.0
     - +30.2 / +8.5
   * - drop VDD / VSS (%)
     - 0.34 / 0.61
     - 0.53 / 0.49
   * - mutants, all / control
     - 29 / 14
     - 26 / 17
   * - power (mW)
     - 44.3
     - 25.6

The slice's hold slack of 2.0 ps at FF is on ``fill_addr[2]``, an input with a
minimum delay of zero; at the top the same path is timed with the real
arrival. The first whole run of each failed its bench on the new test of a
register-port reset during a table write, where ``reg_ack`` rose in the first
``reg_clk`` cycle of the reset. The RTL was mended (Smithsonite-GRD design
review, row 18) before these runs.

The slice's drop at each of the four slice positions (``make ir-slices``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Drop VDD (%)
     - Drop VSS (%)
   * - u_slice0
     - 0.333
     - 0.601
   * - u_slice1
     - 0.337
     - 0.605
   * - u_slice2
     - 0.340
     - 0.609
   * - u_slice3
     - 0.341
     - 0.612

The top then found the slice in its GDS not drawn as in the slice's own: both
partitions defined the vias ``VIA56_2_2_66_58`` and ``VIA34_1_2_58_52`` with
different enclosures, and the merge kept one drawing for both. Each level's
own vias now take its name before streaming, and both partitions were signed
off again on the renamed GDS (run route-6) with the same figures and the same
verdict, SIGNOFF PASS.

A release run of the slice (``--release``), with the record compared, passed
as well: ``SIGNOFF PASS grd_slice: 28 passed``.
