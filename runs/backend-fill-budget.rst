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
its outline did not change. Sign-off's figures for both are in the run table
(run backend-fill-budget).
