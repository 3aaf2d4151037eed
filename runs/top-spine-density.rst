Top: placement density in the spine
===================================

Run: ``make gds-grd_top`` from the floorplan on, 4 threads, with the
partitions rebuilt for the slice's fill lane budget (backend-fill-budget) and
the top's RTL with the register-port reset flops, once for each global
placement density in a build tree of its own.

At the old density of 0.62 the top's logic packs into the spine beside slice
2, where the z stage, the slice sum and the result register meet. The
rebuilt netlist placed a little tighter than before, and global routing kept
115 tracks of overflow along the spine's south edge at x = 244 to 254 um. The
z stage's multiply paths went round them, and the flow stopped before
detailed routing:

.. code-block:: text

   [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 115 tracks; all have free tracks.
   worst slack max -11.13
   FLOW-CHECK FAILED: setup misses by 17.9 ps at global route

The spine is 12 um high and the top's own cells fill 13% of the core, so
there is room to spread them along it. A lower density does that.

.. list-table::
   :header-rows: 1

   * - Density
     - HPWL (um)
     - WNS clock tree (ps)
     - Overflow, global route
     - WNS global route (ps)
     - WNS routed (ps)
     - Hold routed (ps)
   * - 0.62
     - 91,177
     - +67.6
     - 115 tracks
     - -11.1
     - not routed
     - not routed
   * - 0.45 (kept)
     - 96,463
     - +56.5
     - 20 tracks
     - +27.7
     - +45.2
     - +6.0
   * - 0.35
     - 101,368
     - +43.9
     - 12 tracks
     - +42.7
     - +52.9
     - -5.3

Timing is the router's own, worst over SS and FF, with the partitions as their
views. At 0.35 a scan input missed hold at the z stage's valid flop; 0.45
routed with no marker and met both, so the top now places at 0.45 and the
partitions stay at 0.62. The run at 0.45 repeats exactly in the project's
build tree. The global route still keeps 20 tracks of overflow, which the
detailed router closes.
