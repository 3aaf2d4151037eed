Top: global route overflow beside the landing straps
===================================================

Run: ``make grt-grd_top`` from the floorplan on, 4 threads, each variant in a
build tree of its own with the partitions of route-6 (their DEFs are
bit-identical to that run's), then ``make gds-grd_top`` and ``make
flat-timing`` on the variant kept.

The top's global route ended with 13 tracks of overflow in top-13, every one
of them against the adjusted capacity with free tracks left, and the detailed
router closed them with no marker. The congestion report of the first variant
below puts every overflowing gcell edge within one gcell of a landing strap:
x = 179.6, 203.5, 222.9, 227.4, 230.9, 244.5 and 268.5 um lie 0 to 0.6 um
from the straps at 11.652, 7.196, 11.652, 14.95, 4.652 and again 4.652 um of
their 24 um band period.

.. code-block:: text

   comment: capacity:17 usage:19 congestion:2
   bbox = (230.2800, 9.6900) - (230.8500, 10.2600) on Layer -

Each landing strap stacks vias from M7 down to every M2 rail in the spine,
one stack every 0.54 um, and their pads take a track of M2, M4 and M6 in each
row of the gcells they cross. The spine's own logic (the z stage and the slice
sums, x = 160 to 300 um at 46% density) was placed against them, so its pins
and the east-west bundles meet in the same gcells.

The kept change puts a soft blockage over each landing strap in the spine,
0.3 um clear of the strap on either side, so that global placement leaves the
stacks' gcells to the wires that cross them. The blockages go with the
strips' blockages before the clock tree, so repairs can still use the rows.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow, first route
     - Overflow, after repair
     - WNS / hold, global route (ps)
   * - no blockage (clock delays derived, top-13's flow otherwise)
     - 10
     - 20
     - +41.9 / +6.7
   * - blockages 0.6 um clear of the two straps beside each band
     - 26
     - 25
     - +50.9 / +5.9
   * - the same at density 0.30 / 0.35 / 0.40
     - 12 / 158 / 9
     - 8 / 57 / 7
     - +38.5 / +51.0 / +43.4
   * - blockages 0.3 um clear of every landing strap (kept)
     - 12
     - 9
     - +48.9 / +6.0
   * - blockages 0.6 um clear of every landing strap
     - 164
     - 80
     - +39.9 / +5.2
   * - cell padding of one site, no blockage
     - 24
     - 26
     - +23.4 / +5.1
   * - kept blockages and cell padding of one site
     - 10
     - 8
     - +43.9 / +6.1
   * - kept blockages and an M2 reserve of 0.20 in place of 0.25
     - 10
     - 7
     - +39.6 / +6.0
   * - kept blockages and a full global route after the repairs
     - 10
     - 14
     - +48.0 / +6.3

The kept variant, built through ``make gds-grd_top`` with the rest of the
flow at this commit, routed with no router marker at +73.2 ps setup and
+5.3 ps hold (the router's own timing, worst of SS and FF). Flat timing on
it: setup +24.4 ps at SS, hold +5.0 ps at FF, crossing skew 24.6 ps at SS
and 17.9 ps at FF.

Not closed: no variant ended global route with zero overflow. Wider
blockages push the same logic against the next strap, padding and density
move the overflow from one strap to another, and a lower reserve or a full
reroute leave 7 to 14 tracks. What limits it is the capacity of the gcells
under the via stacks, which every east-west wire of the spine must cross;
landing on every other rail, or arrays turned along the straps, would free
tracks there but change the grid that the IR drop figures rest on, and were
not tried. The top therefore still ends global route with 9 tracks of
overflow, all with free tracks, which detailed routing clears.
