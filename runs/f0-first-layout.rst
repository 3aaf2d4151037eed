F0: parity-protected tile buffers on the 256x34 bank
====================================================

Runs: ``make f0-layout`` (4 threads a level), ``make f0-ir-slices``, the F0
own checks (``make f0-checks``, ``f0-check-floorplan-*``,
``f0-check-routed-*``, ``f0-eq-routed``, ``f0-flat-timing``,
``f0-macro-pins``, ``f0-spine-tracks``, ``check-f0-pins`` and
``check-f0-gating`` with their self-tests), ``make handoff-f0``, ``make
f0-images``, and ``signoff run --record`` on grd_slice_f0 and grd_kernel_f0
(``-j 4``) and grd_top_f0 (``-j 5``). The layouts are those of the first
floorplan; no setting was changed after it. Runs f0-1 to f0-3 are the
sign-off runs.

Floorplans
----------

One floorplan was tried, the plan's (Smithsonite-GRD plan, section F0
outlines): cores of 374 rows, the kernel in E0's floorplan as it stands, and
the slices sized by the floorplan script from the top's die area goal of
42,300 um2 with the kernel's width held. The slices came out 66.69 um wide,
2.70 um more than E0's, of which 2.28 um are the four wider banks of a row.
The top is 359.802 x 117.45 um, 42,259 um2, aspect 3.06.

.. list-table:: Area (die and core from the floorplans, utilization at the floorplan and after routing)
   :header-rows: 1

   * - Level
     - E0
     - F0
   * - grd_top die
     - 349.06 x 117.45 um, 40,997 um2
     - 359.80 x 117.45 um, 42,259 um2 (goal 42,300)
   * - grd_slice die
     - 63.99 x 102.06 um, 6,531 um2
     - 66.69 x 102.06 um, 6,806 um2
   * - grd_kernel die
     - 79.60 x 102.06 um, 8,124 um2
     - the same
   * - utilization, slice / kernel
     - 64.4% / 59.5% at the floorplan; 69.0% / 64.3% routed
     - 65.1% / 59.4% at the floorplan; 69.0% / 64.3% routed (sign-off's
       utilisation, runs f0-1 and f0-2)

Partitions
----------

The partitions were judged at placement and global route before routing.

- Slice: placed setup +54.3 ps, on the plan's worst path (lane 0's product
  to the column sum, ``g_lane[0].u_lane.product_q[1]`` to ``column_q[7]``),
  and +26.5 ps at global route. Global route ended with no overflow; its
  tightest spot was 90% full at (26.2, 59.3) um, in the middle rows. The
  parity check adds eight read data flops, four lane checks and three flag
  flops a slice, and none of them is on the slice's worst paths: the routed
  slice's worst setup at SS is inside lane 3's multiply (+39.7 ps), as in E0
  (+37.5 ps).
- Kernel: E0's floorplan and E1's RTL; global route ended with no overflow
  (101% at its tightest spot, under the tables).
- Both routed with no router marker: slice +35.3 / +7.8 ps, kernel +35.2 /
  +10.5 ps in the flow's own timing.

At the slice's macro pins (``make f0-macro-pins``) the write data and
address reach the 256x34 with 121.5 ps of setup at SS (E0 147.9 ps), since
the parity trees sit between the fill data register and the macro, and the
clock gates' enables, which the init drives to four banks at once, settle
with 173.9 ps (E0 182.2 ps). Read data leaves the banks with 501.7 ps (E0
458.8 ps).

Top
---

The top took E0's pins in their order, moved into the wider outline, and
E0's landing, band and spare settings. It placed with +16.8 ps and routed
with +35.5 / +7.0 ps in the flow's own timing and no router marker.

Global route ended with 2 tracks over the adjusted capacity, at two gcell
edges (x = 150.5 to 151.6 um, y = 4.0 to 4.6 um) in the gap between slices 0
and 1, beside the VSS landing strap at x = 151.2 um; both edges had free
tracks and detailed routing left no marker. E0's top, built from the same
settings, ends with 1 track under u_slice1 (its run record gave 0 for run
e0-4). One attempt (run f0-4, a scratch build) widened the clearance that
global placement keeps beside each landing strap from 0.75 to 1.0 um. It
cleared the gap but left 1 track at x = 155.0 um, y = 10.8 um, in the band
under slice 1's pins, where the top's clock tree reaches the slice's clock
pin; setup and hold in the flow went from +35.5 / +7.0 to +61.4 / +5.6 ps.
A lower target density for the top's global placement (0.40 with the 1.0 um
clearance) changed nothing, because the placer raises any target under 0.50
at the top to 0.50. Since none of these reached zero, F0 keeps E0's
settings, and the target stays open.

``make f0-spine-tracks`` counts the nets whose M4 or M6 wires cross each
1 um cut of the routed spine: F0 peaks at 274 nets at slice 1's west edge
(x = 153.5 um), E0 at 286 (x = 225.5 um), against the plan's estimate of
about 257 logical nets for F0.

Sign-off
--------

.. list-table:: Runs f0-1 to f0-3 (signoff run --record, commit 5cb49b6)
   :header-rows: 1

   * - Figure
     - grd_slice_f0 (f0-1)
     - grd_kernel_f0 (f0-2)
     - grd_top_f0 (f0-3)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +39.7 ps (E0 +37.5)
     - +39.7 ps (E0 +41.9)
     - +60.1 ps (E0 +70.9)
   * - hold at FF
     - +6.2 ps (E0 +7.0)
     - +9.9 ps (E0 +4.5)
     - +6.5 ps (E0 +6.8)
   * - power on the workload
     - 30.64 mW (goal 32.0)
     - 18.23 mW (goal 20.0)
     - 144.47 mW (goal 152)
   * - IR drop, VDD / VSS
     - 0.23 / 0.23%
     - 0.30 / 0.26%
     - 0.58 / 0.54%
   * - mutants, all / control
     - 29 of 30 / 15 of 20
     - 26 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 100 / 100%
     - 100 / 100%
     - 100 / 100%

The slice's power rose 1.44 mW over E0's 29.20 mW, against the plan's
estimate of about 2 mW (finding F38): its eight banks at the 256x34's 2.25
mW figure draw 26.22 mW, and the parity logic and the init within the
workload's window the rest. The goal holds with 1.36 mW to spare, so the
check flops were not gated by the read valid. The top's 144.47 mW take four
slices at 30.64 mW and the kernel at 18.23 mW from their own runs, and the
top's own logic 3.7 mW. The top's worst setup path is slice 2's partial sum
into the east pair sum, as in E0, and its thinnest hold the register port's
write data into the crossing register. The top's VDD drop is worst at a leaf
buffer of its clock tree in the spine's top row under u_slice1 (182.95,
11.61 um), its VSS drop at u_slice0's pins.

The first top run failed its faults
check on two planted faults of the crossing that call an own check with
``STEPPING=f0``: that call took A0's bench models, which have no 256x34,
so the checks failed without the faults too. The checks now take F0's bank
model when called so, and the model's power-up contents are set in one
constant expression, which the Yosys reader of the reset assertion check
needs. All three levels were then signed off again from that commit: runs
f0-1 and f0-2 side by side (23 and 26 minutes at ``-j 4``), then f0-3 (45
minutes at ``-j 8``), with every planted fault caught (the five of F0, the
crossing and reset faults, and E1's). The deck checked 87 of the top's 432
windows.

Own checks
----------

- Floorplan checks: slice 65.1% and kernel 59.4% at the floorplan against
  the plan's F0 figures; the top 42,259 um2 against 42,300, aspect 3.06;
  14 macro-free 40 um windows in the kernel, none in the slice, each with
  every spare kind.
- Routed layout checks: spares 2.51% slice, 2.02% kernel, 2.20% top of the
  routed cells; 15 M7 bands over the top with no shape of the top in them.
- ``make f0-checks``: 12 of 12 passed (reset, reset assertion, crossing,
  scan flush of all 29 chains in the routed netlists, chain rules, layout
  targets); SLVT 15.3% slice, 12.4% kernel, 8.3% top of the placed cells.
- ``make f0-eq-routed``: every level proved against the F0 RTL, the top as
  in C0 to E0.
- ``make check-f0-gating``: 6 proofs, the 256x34 wrapper's against the
  256x32 reference two bits wider; its self-test fails on the 256x34's gate
  widened to ``ce | we``, alone.
- ``make f0-flat-timing``: setup +35.2 ps at SS, hold +6.2 ps at FF,
  crossing skew 27.2 ps at SS (kernel ``cmd_valid`` to u_slice1's
  ``valid_c4``) and 13.8 ps at FF, within 30 ps.
- ``make f0-ir-slices``: VDD 0.230, 0.225, 0.219, 0.219% and VSS 0.234,
  0.228, 0.225, 0.225% at slices 0 to 3, so the slice's sign-off feed points
  are u_slice0's for both rails.
- ``make check-f0-pins`` against E0's abstract: 417 signal pins on the same
  edges and layers in the same order, the 128 lane pins each above its
  slice; the self-test failed on ``fill_tdata[0]`` and ``[1]`` swapped, on
  those two alone.
- ``make handoff-f0``: 36 views.
- The same checks in ``make signoff``'s lanes (``OWN_CHECKS_ONLY=1``, the
  F0 checks and ``e1-mutant-proof`` with their self-tests, commit 01ce779):
  16 of 16 passed in 25.5 minutes.

Unchecked
---------

The kernel's and the banks' timing and power rest on the SRAMs'
typical-only views and are estimates. The deck checked a sample of the top's
windows, as in every stepping.
