Release 1.4: make signoff from a clean checkout with the release bars
=====================================================================

Release 1.4 adds stepping E1 to A0, B1, C0, D0 and E0.

release-1.4
-----------

A fresh clone of main at commit 555d949, with ``build/`` a link to an empty
folder, then ``make signoff SIGNOFF_FLAGS=--release`` with the default
threads: every level of A0 to E0 rebuilt to GDS and E1 made by ECO on E0's
routed kernel and top (layout at 4 threads a level), the sign-off command
with the release bars on all sixteen configurations (the ten partition
configurations at ``-j 3`` side by side, then the six tops at ``-j 5``), and
beside the tops every own check in seven lanes, three at a time
(``SIGNOFF_CHECK_JOBS``). The record check compared each run's figures with
the rows of ``runs/signoff.csv`` at that commit, written by signoff-3 (A0 to
D0), e0-5 (E0), e1-7 and e1-8 (E1). Nothing else ran on the machine. The
run started at 17:16 and ended at 20:58, after 221 minutes 48 seconds.

.. code-block:: text

   layout: partitions (grd_slice grd_kernel) side by side at 4 threads each
   layout: partitions (1 min 41 s)
   layout: b1-rtl (1 min 45 s)
   layout: eco-b1 (2 min 42 s)
   layout: top (3 min 19 s)
   layout: c0-partitions (4 min 23 s)
   layout: d0-partitions (6 min 02 s)
   layout: e0-partitions (7 min 43 s)
   layout: gds-b1-top (8 min 16 s)
   layout: c0-layout (9 min 53 s)
   layout: d0-layout (11 min 22 s)
   layout: e0-layout (12 min 50 s)
   layout: e1-layout (14 min 33 s)
   layout: every level of every stepping to GDS (14 min 33 s)
   level grd_slice_e0: SIGNOFF PASS grd_slice_e0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_kernel_b1: SIGNOFF PASS grd_kernel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   level grd_slice: SIGNOFF PASS grd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_slice_c0: SIGNOFF PASS grd_slice_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_slice_d0: SIGNOFF PASS grd_slice_d0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_kernel: SIGNOFF PASS grd_kernel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_kernel_e0: SIGNOFF PASS grd_kernel_e0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_kernel_c0: SIGNOFF PASS grd_kernel_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_kernel_d0: SIGNOFF PASS grd_kernel_d0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   level grd_kernel_e1: SIGNOFF PASS grd_kernel_e1: 31 passed; not applicable: antenna, rebuilt, levels
   sign-off: partitions done (81 min 08 s)
   own checks: 7 lanes, 3 at a time: a0 (11) b1 (4) handoff (8) c0 (10) d0 (12) e0 (11) e1 (11)
   own check eq-b1: pass (81 min 48 s)
   own check check-eco-b1: pass (82 min 08 s)
   own check check-eco-b1-selftest: pass (82 min 39 s)
   own check checks: pass (84 min 39 s)
   own check flat-timing-b1: pass (87 min 31 s)
   own check flat-timing: pass (88 min 50 s)
   own check c0-checks: pass (90 min 15 s)
   own check handoff: pass (91 min 18 s)
   own check check-b1-unchanged: pass (91 min 40 s)
   own check check-c0-pins: pass (91 min 49 s)
   own check check-c0-pins-selftest: pass (92 min 01 s)
   own check check-d0-pins: pass (92 min 19 s)
   own check check-d0-pins-selftest: pass (92 min 39 s)
   own check check-e0-pins: pass (92 min 49 s)
   own check check-e0-pins-selftest: pass (93 min 00 s)
   own check c0-flat-timing: pass (94 min 31 s)
   own check d0-checks: pass (95 min 42 s)
   own check d0-flat-timing: pass (97 min 58 s)
   own check ir-slices: pass (141 min 18 s)
   own check check-routed-grd_slice: pass (141 min 47 s)
   own check check-routed-grd_kernel: pass (142 min 19 s)
   own check check-routed-grd_top: pass (142 min 52 s)
   own check check-floorplan-grd_slice: pass (143 min 04 s)
   own check check-floorplan-grd_kernel: pass (143 min 15 s)
   own check check-floorplan-grd_top: pass (143 min 28 s)
   own check c0-ir-slices: pass (146 min 58 s)
   own check c0-check-routed-grd_slice: pass (147 min 33 s)
   own check c0-check-routed-grd_kernel: pass (148 min 12 s)
   own check c0-check-routed-grd_top: pass (148 min 51 s)
   own check c0-check-floorplan-grd_slice: pass (149 min 09 s)
   own check c0-check-floorplan-grd_kernel: pass (149 min 27 s)
   own check c0-check-floorplan-grd_top: pass (149 min 48 s)
   own check c0-eq-routed: pass (151 min 19 s)
   own check d0-ir-slices: pass (152 min 18 s)
   own check d0-check-routed-grd_slice: pass (152 min 48 s)
   own check d0-check-routed-grd_kernel: pass (153 min 26 s)
   own check e0-checks: pass (154 min 07 s)
   own check d0-check-routed-grd_top: pass (154 min 10 s)
   own check d0-check-floorplan-grd_slice: pass (154 min 28 s)
   own check d0-check-floorplan-grd_kernel: pass (154 min 45 s)
   own check d0-check-floorplan-grd_top: pass (155 min 06 s)
   own check d0-eq-routed: pass (156 min 34 s)
   own check check-d0-gating: pass (157 min 30 s)
   own check check-d0-gating-selftest: pass (158 min 23 s)
   own check e0-flat-timing: pass (158 min 35 s)
   own check e1-checks: pass (161 min 15 s)
   own check e1-flat-timing: pass (165 min 31 s)
   own check check-xor: pass (166 min 08 s)
   own check check-xor-selftest: pass (167 min 41 s)
   own check e0-ir-slices: pass (207 min 18 s)
   own check e0-check-routed-grd_slice: pass (207 min 48 s)
   own check e0-check-routed-grd_kernel: pass (208 min 21 s)
   own check e0-check-routed-grd_top: pass (208 min 53 s)
   own check e0-check-floorplan-grd_slice: pass (209 min 12 s)
   own check e0-check-floorplan-grd_kernel: pass (209 min 30 s)
   own check e0-check-floorplan-grd_top: pass (209 min 49 s)
   own check e0-eq-routed: pass (211 min 05 s)
   own check e1-ir-slices: pass (211 min 54 s)
   own check check-e0-gating: pass (211 min 56 s)
   own check e1-check-routed-grd_slice: pass (212 min 15 s)
   own check e1-check-routed-grd_kernel: pass (212 min 42 s)
   own check e1-check-routed-grd_top: pass (213 min 11 s)
   own check e1-eq-routed: pass (214 min 08 s)
   own check check-eco-e1: pass (214 min 29 s)
   own check check-eco-e1-selftest: pass (214 min 59 s)
   level grd_top_e0: SIGNOFF PASS grd_top_e0: 31 passed; not applicable: frozen, antenna, rebuilt
   level grd_top_e1: SIGNOFF PASS grd_top_e1: 32 passed; not applicable: antenna, rebuilt
   level grd_top_b1: SIGNOFF PASS grd_top_b1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   level grd_top: SIGNOFF PASS grd_top: 31 passed; not applicable: frozen, antenna, rebuilt
   level grd_top_c0: SIGNOFF PASS grd_top_c0: 31 passed; not applicable: frozen, antenna, rebuilt
   own check check-xor-e1: pass (220 min 36 s)
   own check check-xor-e1-selftest: pass (221 min 20 s)
   own checks: 67 of 67 passed (221 min 20 s)
   level grd_top_d0: SIGNOFF PASS grd_top_d0: 31 passed; not applicable: frozen, antenna, rebuilt
   sign-off: tops done (221 min 48 s)
   own checks done (221 min 48 s)
   whole sign-off: 221 min 48 s, every level and check passed

Every DEF of A0 to D0 came out byte for byte those of release 1.2, E0's
those of run e0-5 (signed off in release 1.3), and E1's those of runs e1-7
and e1-8.

The ten partition configurations ran side by side at ``-j 3`` on the 15
cores (a load of about 34) and took 67 minutes; the six tops then took 141
minutes, most of it in the design rule deck, whose windows ran six tops at
once. The own checks took 140 minutes in their lanes beside them, the IR
runs at the four slice positions (9 to 16 minutes each under that load) the
longest part of every stepping's lane. No own check failed or was skipped.

Later commits on main change only documents, ``tools/README.rst`` and
``.ci/run``.
