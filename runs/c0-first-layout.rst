C0: first layout at 0.892 ns
============================

Run: ``make c0-layout`` (4 threads a level, the partitions side by side) at
commit c4a1010, then ``signoff run`` on grd_slice_c0 and grd_kernel_c0
(``-j 4``), ``make c0-flat-timing`` and ``make c0-checks``.

C0 is synthesized at its own period. With the clock at 892 ps, synthesis
picks faster cells on the long cones, so the paths that set A0's margins came
out shorter than in A0's netlists, and no path needed a change of its own.

Placed timing, before any routing, is read with ideal clocks. Both
partitions kept more than 80 ps there, and after the tree and repair the
router's timing stayed above +36 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed setup / hold (ps)
     - After the tree
     - Routed (router's timing)
   * - grd_slice
     - +81.4 / -7.4
     - +31.4 / +5.4
     - +36.0 / +9.0
   * - grd_kernel
     - +84.8 / -6.7
     - +32.3 / +5.7
     - +40.3 / +10.5
   * - grd_top
     - +30.2 / -7.1
     - +43.3 / +6.6
     - +48.6 / +6.7

Sign-off of the partitions read:

.. code-block:: text

   grd_slice_c0  setup/func/SS 0.041493 ns, g_lane[0].u_lane.weight_q[11] to g_lane[0].u_lane.high_q[23]
   grd_slice_c0  hold/func/FF  0.010264 ns, column_q[10] to column_q[13]/SI
   grd_kernel_c0 setup/func/SS 0.045104 ns, g_xy_tap[3].u_y_tap.residual_q[1] to g_xy_tap[3].u_y_tap.weight[8]
   grd_kernel_c0 hold/func/FF  0.010238 ns, spare_16_flop to g_xy_tap[2].u_y_tap.weight[12]/SI

The kernel's x residual path, A0's worst at +24 to +30 ps, is no longer the
worst, and neither is the slice's product to column adder path. We did not
trace how synthesis rebuilt those cones.

Decisions
---------

- Clock tree: the stock tree of each partition, as in A0. The worst launch
  and capture pairs of A0 (23 ps late launch in the kernel, 20 ps in the
  slice) are off the critical paths now, and useful skew was not needed.
  The flat design's crossing skew is 27.4 ps at SS and 21.1 ps at FF, under
  30 ps.
- Register duplication: none, since the residual and sum registers no
  longer start the worst paths. Equivalence proves every level's routed
  netlist against the C0 RTL (make c0-eq-routed).
- Threshold mix: synthesis and repair chose it within the cap, at 17.3% SLVT
  in the slice, 21.1% in the kernel and 8.5% at the top (placed cells).
- Placement: A0's floorplan, macros and channels unchanged. The taps'
  multipliers and the slices' adders were not fenced.
- RTL: no C0 patch. The locked bench passes on the C0 RTL, latency 14 and
  20 cycles with no spread.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-1, 0.943 ns)
     - C0 (0.892 ns)
   * - slice setup / hold (ps)
     - +44.1 / +2.0
     - +41.5 / +10.3
   * - kernel setup / hold (ps)
     - +30.2 / +8.5
     - +45.1 / +10.2
   * - flat setup SS / hold FF (ps)
     - +24.4 / +5.0
     - +36.0 / +6.3
   * - crossing skew SS / FF (ps)
     - 24.6 / 17.9
     - 27.4 / 21.1
   * - slice / kernel power (mW)
     - 44.3 / 25.6
     - 46.8 / 27.0

Every C0 hold margin at FF is at or above A0's. The slice's thinnest hold
is now a scan hop (+10.3 ps), where A0's was ``fill_addr`` at +2.0 ps. The
crossing skew is 2.8 ps closer to its 30 ps bar than in A0; its worst pair
at SS is ``u_fill.fill_we`` to ``u_slice0/fill_we_c2``.
