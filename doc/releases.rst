Releases
========

Each release rebuilds every level from a clean checkout with ``make
signoff`` and runs the sign-off command on every configuration. The runs of
each release are recorded in `release-1.0 <../runs/release-1.0.rst>`__,
`release-1.1 <../runs/release-1.1.rst>`__, `release-1.2
<../runs/release-1.2.rst>`__, `release-1.3 <../runs/release-1.3.rst>`__ and
`release-1.4 <../runs/release-1.4.rst>`__.
What is still open is listed in `Open items <open.rst>`__.

Release 1.4
-----------

Release 1.4 adds stepping E1: E0 respun in metal with ``CFG.LATE_RELEASE``
(A0's buffer release as a fallback for a chip whose fill neighbor does not
approve the early one), ``STATUS.SAT`` (any clamp of the top) and ``ID``
0x4752_4402, on E0's spare cells alone. A0 to E0 are as released.

- ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
  555d949 (run release-1.4) rebuilt every level of A0 to E0, made E1 by ECO
  on E0's routed kernel and top, and gave SIGNOFF PASS with the release bars
  on all sixteen configurations, the record check matching every figure of
  ``runs/signoff.csv``. Every own check ran in the same run, in seven lanes
  beside the tops' runs, and passed: 67 of 67, in 222 minutes. Every DEF of A0
  to D0 came out byte for byte release 1.2's, E0's those of run e0-5, and
  E1's those of runs e1-7 and e1-8 (`release-1.4
  <../runs/release-1.4.rst>`__).
- E1 keeps E0's outline, pins, feed points and power: setup +41.9 ps
  (kernel) and +60.4 ps (top) at SS, hold +4.5 and +6.8 ps at FF, power
  kernel 18.3 mW and top 138.6 mW. Its changes take 27 gates and 2 flops
  (late release), 29 gates and 3 flops (``SAT``) and 4 gates (``ID``) of E0's
  spares; sign-off's frozen check found no cell, placement or clock tree
  change against E0, and the base-layer XOR against E0 is empty at both
  levels. The routed netlists are proved equal to the E1 RTL, and the E1
  bench passes on the RTL and the routed netlists.
- The pending list is empty. Open: listed in `Open items <open.rst>`__.

Release 1.3
-----------

Release 1.3 adds derivative E0: D0 (the 1.12 GHz grade with gated memory
clocks, same RTL, period and power goals) laid out anew in an outline 13.7%
smaller, 349.06 x 117.45 um (40,997 um2 against a goal of 41,000), for a chip
that carries its eight engines in less area. A0, B1, C0 and D0 are as
released in 1.2.

- ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
  0b7f47d (run release-1.3) rebuilt every level of A0 to E0 and gave SIGNOFF
  PASS with the release bars on all fourteen configurations, the record
  check matching every figure of ``runs/signoff.csv``. Every A0 to D0 DEF
  came out byte for byte release 1.2's. The run was stopped at 158 minutes
  with the session, after 31 own checks had passed and none failed;
  the remaining 25 (D0's last twelve and E0's) had passed on the same
  layouts in signoff-3 and runs e0-4 and e0-5 (`release-1.3
  <../runs/release-1.3.rst>`__).
- E0 meets its goals: die 40,997 um2 (41,000), power slice 29.2 mW (32.0),
  kernel 18.3 mW (20.0), top 138.6 mW (152); setup +37.5, +41.9 and +70.9 ps
  at SS, hold +7.0, +4.5 and +6.8 ps at FF. Global route ends with no
  overflow at every E0 level, the top included. Every E0 own check passed
  (runs e0-4 and e0-5): flat timing, IR at the four slice positions, the
  floorplan checks against the plan's E0 figures, routed layout checks,
  scan flush and chain rules, the four-state reset simulation, routed-netlist
  equivalence at every level, the gating check, and the pin order check
  against D0's abstract, whose self-test failed on two swapped pins.
- The pending list is empty. Open: E0's thinner hold margins in the kernel,
  and the own checks that the release run did not reach (listed in `Open
  items <open.rst>`__).

Release 1.2
-----------

Release 1.2 adds stepping D0, the 1.12 GHz grade with gated memory clocks.
D0 carries C0's function, period, outlines and pins, and clocks each SRAM
clock pin only in a cycle in which it is used, which takes the block's power
on the locked workload from 217.5 to 138.3 mW. A0, B1 and C0 are as
released in 1.1.

- ``make signoff`` rebuilt every level of A0, B1, C0 and D0 from a clean
  checkout of commit 49ce3f1 and ran every sign-off configuration and own
  check in 194 minutes (run signoff-3). The DEFs of A0, B1 and C0 came out
  byte for byte those of release 1.1, and their recorded figures are
  unchanged.
- The release runs (release-1.2: ``signoff run --release`` on each of the
  eleven configurations, on that build and at that commit) gave SIGNOFF PASS
  on all eleven. Every own check passed in signoff-3, D0's included:
  equivalence of every level, the gating check and its self-test, the pin
  check and its self-test, flat timing, IR at the four slice positions, scan
  flush and the layout checks.
- D0 meets its power goals: slice 29.2 mW (goal 32.0), kernel 18.4 mW
  (20.0), top 138.3 mW (152), the top taking each partition's power from its
  own D0 run. Its gating check proves each memory wrapper equal to C0's and
  its macro clocks pulsing only with an access, and failed on a widened
  enable, as it must. `d0-first-layout <../runs/d0-first-layout.rst>`__
  holds the power split, the tree, the macro pin and enable timing, and
  `release-1.2 <../runs/release-1.2.rst>`__ the runs.
- Flat timing now fails on a crossing skew over 30 ps, which it only printed
  before. D0's first layout, at 33.7 ps, was the bad input that it failed on.
- The pending list is empty. Open: the tops' global route overflow (A0 9
  tracks, C0 3, D0 4), D0's top hold 0.3 ps under A0's, and what sign-off
  leaves out; all are listed in `Open items <open.rst>`__.

Release 1.1
-----------

Release 1.1 adds stepping C0, the 1.12 GHz grade (892 ps). C0 carries B1's
function and is laid out anew on every layer, in A0's outlines and with
A0's pins, so that it drops into the same slot of the chip. A0 and B1 are
as released in 1.0.

- ``make signoff`` rebuilt every level of A0, B1 and C0 from a clean
  checkout of commit ae48d83 and ran every sign-off configuration and own
  check in 128 minutes (run signoff-2). A0's and B1's DEFs came out byte
  for byte those of release 1.0.
- The release runs (release-1.1: ``signoff run --release`` on each of
  grd_slice, grd_kernel, grd_kernel_b1, grd_top, grd_top_b1, grd_slice_c0,
  grd_kernel_c0 and grd_top_c0, on that build and at that commit) gave
  SIGNOFF PASS on all eight. Every own check passed in signoff-2, C0's
  included: equivalence of every level, the pin check and its self-test,
  flat timing, IR at the four slice positions, scan flush and the layout
  checks. `release-1.1 <../runs/release-1.1.rst>`__ records the runs.
- C0 needed no RTL patch. Synthesis at its own period met every level, and
  the top's landing stacks put their vias on the routing tracks, which took
  its global route overflow from 11 to 3 tracks (`c0-first-layout
  <../runs/c0-first-layout.rst>`__, `c0-top-landing
  <../runs/c0-top-landing.rst>`__).
- The pending list is empty. Open: the top's global route overflow (A0 9
  tracks, C0 3), which detailed routing closes, and what sign-off leaves
  out; both are listed in `Open items <open.rst>`__. The overflow has no row
  in ``signoff/pending``, which takes rows of sign-off checks alone.

Release 1.0
-----------

Release 1.0 holds both steppings of every level. A0 is the plain RTL; B1
adds the tile overlap and the halo flag by rewiring spare cells of A0's
routed kernel, with the top and the slices unchanged.

- ``make signoff`` rebuilt every level of both steppings from a clean
  checkout of commit 929bcc0 and ran every sign-off configuration and own
  check in 78 minutes (run signoff-1). Every one passed but grd_top_b1,
  whose ``[frozen]`` table compared the top's layout with itself, which
  sign-off refuses; B1 does not change the top, so that configuration now
  freezes nothing, and an own check finds the top's files identical.
- The release runs (release-1.0: ``signoff run --release`` on each of
  grd_slice, grd_kernel, grd_kernel_b1, grd_top and grd_top_b1, on that
  build) gave SIGNOFF PASS on all five at commits b8f2179 (partitions) and
  f533f1c (tops); nothing of the layout changed between them.
- The pending list is empty. Closed: every sign-off check at every level of
  both steppings, the outline goals, the B1 issue gap, spare counts,
  equivalence and base-layer XOR, the hand-off views. Open: the top's global
  route overflow (9 tracks, which detailed routing closes), and what sign-off
  leaves out; both are listed in `Open items <open.rst>`__.
- The hand-off views of both steppings come from ``make handoff`` (see the
  `README <../README.rst>`__, and `Smithsonite-GRD integration notes
  <integration.rst>`__ for what the chip must do).

`release-1.0 <../runs/release-1.0.rst>`__ records the runs.
