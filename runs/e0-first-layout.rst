E0: D0 in a smaller outline
===========================

Runs: ``make e0-layout`` and its stages (4 threads a level), ``make
e0-image-*``, ``make e0-ir-slices`` (the four positions run side by side
by hand, with the make target's own command lines), the E0 own checks
(``make e0-checks``, ``e0-check-floorplan-*``, ``e0-check-routed-*``,
``e0-eq-routed``, ``e0-flat-timing``, ``e0-macro-pins``, ``check-e0-pins``
and its self-test, ``check-e0-gating``), ``make handoff-e0``, and ``signoff
run --record`` on grd_slice_e0, grd_kernel_e0 (``-j 5``) and grd_top_e0
(``-j 5``). Runs e0-1 to e0-4 were made while the flow of commit 4d7e767 and
the E0 settings of 7b07dd1 were written; e0-5 is the sign-off of commit
f8b74c5, whose layouts a clean checkout rebuilt byte for byte (signoff-4).

Floorplans
----------

One floorplan was tried, the plan's (Smithsonite-GRD plan, section E0
outlines): cores of 374 rows, the partitions sharing the width that the
41,000 um2 die leaves at one density of their free rows (62.5% of the routed
cell estimate). The slice is 63.99 x 102.06 um and the kernel 79.596 x
102.06 um, the top 349.056 x 117.45 um (40,997 um2). The goal was met at the
first floorplan, so no other was needed; the runs below change placement
settings inside it.

.. list-table:: Area by stepping (die and core from the floorplans, utilization at the floorplan and after routing)
   :header-rows: 1

   * - Level
     - A0 to D0
     - E0
   * - grd_top die
     - 383.40 x 123.93 um, 47,515 um2
     - 349.06 x 117.45 um, 40,997 um2 (13.7% less)
   * - grd_slice die
     - 71.82 x 108.54 um, 7,795 um2
     - 63.99 x 102.06 um, 6,531 um2 (16.2% less)
   * - grd_kernel die
     - 82.30 x 108.54 um, 8,933 um2
     - 79.60 x 102.06 um, 8,124 um2 (9.1% less)
   * - partitions in all
     - 40,114 um2
     - 34,247 um2 (14.6% less)
   * - utilization, slice / kernel
     - 53.8% / 54.0% at the floorplan; 57.4% / 58.8% routed (D0; sign-off's
       utilisation in signoff-4, as in release 1.2)
     - 64.4% / 59.5% at the floorplan; 69.0% / 64.3% routed (sign-off's
       utilisation, run e0-5)

Partitions
----------

e0-1, first floorplans, judged at placement and global route before any
change:

- Slice: placed setup +76.9 ps; at global route +27.5 ps (lane weight to the
  lane's product, ``g_lane[1].u_lane.weight_q[4]`` to ``low_i[23]``), against
  D0's +21.8 ps on its lane product to column sum path. Global route ended
  with no overflow; its tightest spot was 92% full at (30.8, 59.3) um, in
  the middle rows at the gap between the bank rows. Where the lanes' cells
  went between the rows under the banks and the middle rows was not
  measured.
- Kernel: global route ended with 3 tracks over the adjusted capacity after
  repair, at x = 47.9 to 50.2 um, y = 4.6 to 5.1 um: under the lower table,
  near its west end, in the 5.7 um strip of rows below the tables. That
  strip holds 130 of the kernel's 291 south pins above it, and global
  placement had filled it to 49.7% with 676 cells, against 31.6% in D0's
  12.2 um strip. The table channel itself was not the limit (its tightest
  spot 100% full with no overflow).

e0-2: a partial blockage over the strip under the tables, at 32% (D0's
density there), steers global placement and is removed before
legalization, since it covers the rows' taps. The strip then held 182
cells (10.7%), global route ended with no overflow and setup at global
route rose from +20.2 to +31.0 ps. Both partitions routed with no router
marker: slice +31.9 / +8.5 ps, kernel +35.3 / +9.5 ps in the flow's own
timing.

Top
---

.. list-table:: Top global route (overflow in tracks over the adjusted capacity)
   :header-rows: 1

   * - Run
     - Settings
     - First route
     - End of global route
     - Setup / hold at global route
   * - e0-2
     - D0's (landing clearance 0.3 um, spares 2.2%)
     - 3 (x = 155.0, 191.5, 202.9 um, all under u_slice1)
     - 0
     - +34.3 / +5.5 ps
   * - e0-3
     - landing clearance 0.75 um
     - 0
     - 0
     - +44.1 / +5.6 ps
   * - e0-4 (kept)
     - and spares at 2.5% of the placed cells
     - 1 (x = 202.9 um)
     - 0
     - +38.2 / +7.0 ps

Of e0-2's three edges, two lay 0.6 and 0.7 um from a VSS landing strap's
centre (11.652 um in its 24 um period), just outside the 0.57 um that D0's
clearance keeps from global placement; e0-3 widened the clearance to 0.75 um
and the first route came out clean. e0-3's routed top then failed the
routed layout check: its spares were 1.96% of the routed cells (882 um2 at
global placement, 992 um2 routed). e0-4 gives the top's spares 2.5% of the
placed cells, 21 sets at a 16 um pitch, which come to 2.19% of the 979 um2
routed; its first route kept one track over, beside the same strap, and the
end of global route none. The top's global route ends with no overflow, the
first of the tops to do so (A0 9, C0 3, D0 4 tracks). The top routed with
no router marker: +66.2 / +5.0 ps in the flow's own timing.

Sign-off
--------

.. list-table:: Run e0-5 (signoff run --record, commit f8b74c5)
   :header-rows: 1

   * - Figure
     - grd_slice_e0
     - grd_kernel_e0
     - grd_top_e0
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +37.5 ps (D0 +37.6)
     - +41.9 ps (D0 +37.1)
     - +70.9 ps (D0 +73.0)
   * - hold at FF
     - +7.0 ps (D0 +10.8)
     - +4.5 ps (D0 +9.0), at ``scan_in[7]``
     - +6.8 ps (D0 +4.5)
   * - power on the workload
     - 29.20 mW (goal 32.0)
     - 18.34 mW (goal 20.0)
     - 138.59 mW (goal 152)
   * - IR drop, VDD / VSS
     - 0.18 / 0.16%
     - 0.31 / 0.26%
     - 0.67 / 0.53%
   * - mutants, all / control
     - 30 of 30 / 15 of 20
     - 26 of 30 / 17 of 20
     - 28 of 30 / 19 of 20

The kernel's thinnest hold at FF is the scan input ``scan_in[7]`` into the
first flop of its chain, with the port's minimum input delay of zero; it is
4.5 ps under D0's kernel margin and above zero. The top's thinnest hold is
the register port's write data into its crossing register
(``reg_wdata[10]`` to ``u_reg_port.cross_wdata[10]``), as in A0, and its
worst setup is slice 2's partial sum into the east pair sum. The top's VDD
drop (0.67%, D0 0.51%) is worst at a clock buffer of the top's tree in the
spine's top row (``clkbuf_8_2__f_clk`` at 120.6, 11.6 um), under u_slice0;
its VSS drop (0.53%) at u_slice0's pins. The top takes each partition's
power from its own E0 run (18.34 and 29.20 mW). The deck checked 84 of the
top's 420 windows. The top's run took 30 minutes at ``-j 12``; an earlier
start of it at ``-j 5`` was stopped with the session's other runs.

Own checks
----------

- Floorplan checks: slice 64.4% and kernel 59.5% at the floorplan against
  the plan's 64.5% and 59.1%; the top 40,997 um2 against 41,000, aspect
  2.97, spine 42 rows (11.34 um), gaps 2.00 to 2.06 um; no macro-free 40 um
  window in the slice, 14 in the kernel, each with every spare kind.
- Routed layout checks: spares at every level (2.37% slice, 2.01% kernel,
  2.19% top of the routed cells), 14 M7 bands over the new width with no top
  shape in them. These checks did not measure the SLVT share then; on the
  final cells it is 30.2% in the top, over the cap (`ready-mends
  <ready-mends.rst>`__).
- ``make e0-checks``: 12 of 12 passed (reset, reset assertion, crossing,
  scan flush of all 29 chains in the routed netlists, chain rules, layout
  targets).
- ``make e0-eq-routed``: every level proved against the E0 RTL, the top as
  in C0 and D0.
- ``make check-e0-gating``: 6 proofs on E0's wrappers.
- ``make e0-flat-timing``: setup +31.9 ps at SS, hold +7.0 ps at FF, crossing
  skew 22.5 ps at SS and 14.9 ps at FF (D0 16.6 / 11.8 ps).
- ``make e0-ir-slices``: VDD 0.177, 0.175, 0.175, 0.184% and VSS 0.157,
  0.155, 0.151, 0.151% at slices 0 to 3, so the slice's sign-off feed points
  are u_slice3's for VDD and u_slice0's for VSS.
- ``make check-e0-pins`` against D0's released abstract: 417 signal pins on
  the same edges and layers in the same order (bottom 62, left 159, right 65,
  top 131), 128 lane pins each above its slice; ``make
  check-e0-pins-selftest`` failed on ``fill_tdata[0]`` and ``[1]`` swapped,
  on those two alone.

Macro pins (``make e0-macro-pins``, worst of each partition's macros):

.. list-table:: Worst slack at the macro pins (ps)
   :header-rows: 1

   * - Level, figure
     - A0
     - D0
     - E0
   * - grd_slice, setup into the macros at SS
     - +215.9
     - +161.3
     - +147.9
   * - grd_slice, setup from the read data at SS
     - +540.6
     - +514.0
     - +458.8
   * - grd_slice, hold into the macros at FF
     - +29.1
     - +17.7
     - +25.3
   * - grd_slice, hold from the read data at FF
     - +194.8
     - +161.0
     - +194.2
   * - grd_kernel, setup into the macros at SS
     - +317.6
     - +187.6
     - +296.0
   * - grd_kernel, setup from the read data at SS
     - +135.8
     - +148.3
     - +208.5
   * - grd_kernel, hold into the macros at FF
     - +16.9
     - +19.9
     - +14.2
   * - grd_kernel, hold from the read data at FF
     - +173.1
     - +161.2
     - +164.4

The kernel's hold into its macros at FF (+14.2 ps, at the queue's register
file) is under A0's +16.9 ps at the same pins and above the kernel's level
margin. The queue's read enable meets setup at its gate by +345.2 ps at SS
(D0 +230.8 ps).
