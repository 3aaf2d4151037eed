Steppings
=========

Every stepping is the same engine, a top level with one kernel partition and
four grid slice partitions. A0 is the plain RTL at 943 ps. B1 adds the tile
overlap and the halo flag by rewiring spare cells of A0's routed kernel, with
the top and the slices unchanged. C0 is the 1.12 GHz grade (892 ps), which
carries B1's function and is laid out anew on every layer in A0's outlines
and with A0's pins. D0 adds gated memory clocks to C0. Derivative E0 is D0
laid out anew in an outline 13.7% smaller. E1 is a metal-only respin of E0,
and derivative F0 is E1 with parity-protected tile buffers.

RTL of each stepping
--------------------

B1's RTL is A0's with the two patches of ``eco/`` applied to a copy in the
build folder (``make b1-rtl``); ``rtl/`` stays A0. C0's RTL is B1's, with no
patch of its own (``make c0-rtl``). D0's RTL is B1's with the clock gate patch
of ``steppings/`` (``make d0-rtl``). E0's RTL is D0's, made in its own folder
(``make e0-rtl``). E1's RTL is E0's with the E1 patches of ``eco/`` (late
release, saturation flag, revision, and the sample ready, fill ready and
core state mends), made with a copy of the bench in ``build/e1`` (``make
e1-rtl``).

The RTL was frozen at commit ecc18c4. After it, an RTL change needs a reason
from a sign-off report, a review or a failing test, and two have been made:

- 06911ce: one flop after each register-port reset synchronizer, so that the
  reset is asserted on a clock edge (Smithsonite-GRD design review, row 18,
  with the reset assertion check of ``checks/``).
- 7ec8fae: ``reg_ack`` masked by the register port's synchronizer, for the
  table write test of +test=registers, which caught an acknowledge in the
  first ``reg_clk`` cycle of a register-port reset.

Outlines
--------

The die is 383.40 x 123.93 um (47,515 um2, 3.09:1). The kernel is 82.30 x
108.54 um and each slice 71.82 x 108.54 um. The sign-off limits hold these
areas as goals (at most 47,515, 8,933 and 7,796 um2), and every run meets
them. C0 and D0 keep these outlines: their partitions are sized from A0's
netlists. E0 is 349.06 x 117.45 um (40,997 um2, 2.97:1), with a kernel of
79.60 x 102.06 um and slices of 63.99 x 102.06 um, against its goal of at most
41,000 um2.

Cell counts came out at 39 to 47% of the specification's estimates with four
column lanes, so the planned sizes were corrected (`synth-first-count
<../runs/synth-first-count.rst>`__).

Stepping B1
-----------

- Each change is an RTL patch in ``eco/`` (tile overlap, halo flag), with
  the model's ``--stepping b1`` and the bench's ``GRD_B1`` build giving the
  same behavior. The B1 bench adds +test=overlap (back-to-back 2D, 3D and
  mixed tiles, bit-exact against the model, with the issue gap as a figure)
  and +test=halo (each axis at each tile edge, 2D samples at z = 0 and
  no-sample words leaving it clear, clear by writing 1, held across tiles,
  kept by a register-port reset and cleared by a core reset). A0's bench
  runs unchanged on A0.
- ``make eco-b1`` maps the changed logic onto spare gates, rewires them on
  A0's routed kernel, routes the touched nets incrementally, and writes the
  B1 kernel's GDS and views (``flow/eco.mk``). ``make eq-b1`` proves the B1
  kernel's routed netlist equal to the patched RTL; ``make check-eco-b1``
  counts the spares of each change and fails over 30 gates or three flops,
  and its self-test sees it fail one gate over.
- B1 changes the kernel alone. The slice and the top are A0's databases; the
  B1 top is A0's top with the B1 kernel's GDS merged in and is timed through
  the B1 kernel's views (``grd_top_b1``). That configuration has no
  ``[frozen]`` table, because the top's DEF is A0's own and sign-off
  refuses to compare a layout with itself. In its place ``make
  check-b1-unchanged`` finds the top's DEF, the slice's and the top's
  hand-off netlists and the slice's GDS identical between the steppings;
  since they are the same files, no equivalence run compares them.
- ``make check-xor`` compares every layer up to M1 of A0 and B1 at each
  level with KLayout; all three are empty, and ``make check-xor-selftest``
  sees it fail on a copy with one moved cell.
- The spare mapping of the B1 changes runs on Yosys and ABC in place of
  the synthesis tool (`tools <../tools/README.rst>`__).

Stepping C0
-----------

- C0 is built by the same flow in ``build/c0/`` (``flow/c0.mk``): ``make
  c0-layout`` lays out every level, and ``make c0-TARGET`` runs any target
  of the flow or of the own checks for C0 (``c0-checks``,
  ``c0-flat-timing``, ``c0-ir-slices``, ``c0-eq-routed``). The constraints
  ``constraints/*_c0.sdc`` set the 892 ps period and read A0's.
- The partitions are sized from A0's netlists and keep A0's floorplan. The
  top takes every signal pin of A0's top floorplan, and ``make
  check-c0-pins`` compares its hand-off LEF with A0's. Its self-test fails
  on a moved pin.
- The top's landing stacks put their intermediate vias on the routing
  tracks (``LANDING_VIAS_grd_top=ongrid``); A0 keeps the via rule's own
  placement.
- A0's faults are planted in C0's sign-off on copies of their patches with
  the C0 RTL's paths, which ``make c0-rtl`` writes to ``build/c0/faults/``.
- The top's static IR drop (0.87 / 0.72% per rail in run signoff-2) peaks at
  the clock root's first buffers in the spine's top row.
- C0 needed no RTL patch. Synthesis at its own period met every level, and
  the top's landing stacks put their vias on the routing tracks, which took
  its global route overflow from 11 to 3 tracks (`c0-first-layout
  <../runs/c0-first-layout.rst>`__, `c0-top-landing
  <../runs/c0-top-landing.rst>`__).

Stepping D0
-----------

- D0 is built like C0 in ``build/d0/`` (``flow/d0.mk``): ``make d0-layout``
  lays out every level, and ``make d0-TARGET`` runs any target of the flow
  or of the own checks for D0. ``constraints/*_d0.sdc`` set C0's period and
  read A0's.
- Its RTL gates each SRAM clock pin in its wrapper with its own clock gate,
  enabled by that pin's access (``steppings/d0_macro_clock_gates.patch``).
  ``make check-d0-gating`` proves each wrapper kind equal to C0's in every
  cycle and its macro clocks pulsing only with an access or in test mode;
  ``make check-d0-gating-selftest`` sees it fail on a widened enable.
- The tree script feeds each gate one stage above the leaf feed where C0
  hangs the macro pin's buffer, and the gate drives the pin through a clock
  buffer of its own (Smithsonite-GRD plan, section Stepping D0).
- The top is C0's, with a soft blockage 2.16 um high along the spine's top
  edge under the slices' pins (``SPINE_PIN_CLEARANCE_grd_top``).
- The D0 top types no partition power: sign-off takes each partition's from
  its own D0 run.
- ``make macro-pins`` (and ``c0-macro-pins``, ``d0-macro-pins``) reports
  setup and hold at every macro pin and gate enable, after flat-timing.
  `d0-first-layout <../runs/d0-first-layout.rst>`__ holds the power split,
  the macro pin and enable timing, the top's overflow attempt and the split
  of C0's IR rise.

Derivative E0
-------------

- E0 is D0 laid out anew in a smaller outline, built like D0 in
  ``build/e0/`` (``flow/e0.mk``): ``make e0-layout`` lays out every level,
  and ``make e0-TARGET`` runs any target of the flow or of the own checks for
  E0. Its RTL is D0's, made in its own folder (``make e0-rtl``), and
  ``constraints/*_e0.sdc`` read D0's.
- The floorplan script derives every outline from the partitions' core rows
  (374) and the top's die area goal (41,000 um2): the partitions share the
  width that the goal leaves, at one density of their free rows for the
  routed cells (Smithsonite-GRD plan, sections Derivative E0 and E0
  outlines). The top is 349.06 x 117.45 um (40,997 um2), 13.7% under D0.
- The slice keeps short row pieces (down to 5 um), each with a tap at both
  ends, so that its middle rows stay, and blocks its pin channels; a partial
  blockage keeps global placement to 32% in the kernel's strip under the
  tables, which took the kernel's global route overflow from 3 tracks to
  none (`e0-first-layout <../runs/e0-first-layout.rst>`__).
- The top takes A0's pins in their order along each edge, moved into its own
  outline (``flow/pins_in_order.py``), and ``make check-e0-pins`` compares
  its hand-off LEF with D0's: same pins, edges, layers and order, each fill
  lane above its slice. Its self-test failed on two swapped pins. Its global
  placement keeps 0.75 um clear of the landing stacks, and its spares take
  2.5% of the placed cells.
- The slice's sign-off feed points come from the worst of its four positions
  for each rail (u_slice3 for VDD, u_slice0 for VSS); ``make e0-ir-slices``
  runs all four.
- The top's static IR drop (0.67 / 0.53% per rail in run e0-5) peaks at a
  clock buffer in the spine's top row.
- The floorplan check holds E0's partitions to the plan's E0 utilizations and
  its top to the die area goal; A0 to D0 stay held to 54%.

Stepping E1
-----------

E1 is E0 respun in metal: ``CFG.LATE_RELEASE``, ``STATUS.SAT`` and ``ID``
0x4752_4402, on E0's spare cells alone (see the plan's Stepping E1 and the
interface's). It also mends three points at the ports, which A0 to E0 keep
(the interface, section Stepping E1):

- ``smp_ready`` counts the word taken in the cycle, not every cycle in which
  it is high, so it stays high while 63 words are held.
- ``smp_ready`` and ``fill_tready`` are cleared a cycle ahead of the logic
  behind them, from the kernel's ``rst_n`` and the top's partition reset, so
  no word or beat is taken on the edge at which that logic clears. The fill
  controller takes the AND of the core and partition resets; the queue's
  ready flop takes the kernel's ``rst_n`` in its D.
- ``CORE``'s synchronizer is not cleared by ``reg_rst_n``, so ``CORE`` reads
  the core's state in the first access after a register port reset.

Its RTL and a copy of the bench with E1's tests are made in ``build/e1``
(``make e1-rtl``), and ``rtl/``, ``steppings/``, ``tb/`` and E0's build stay
as they are.

- ``make e1-layout`` plans the changes on E0's routed kernel and top, wires
  the spares, routes the touched nets and writes the GDS, the kernel's views
  and the reference synthesis of each level. The slice is E0's folder.
- The kernel's changes took 27 gates and 2 flops (``LATE_RELEASE``) and 4
  gates (sample ready), the top's 29 gates and 3 flops (``SAT``), 4 gates
  (``ID``), 4 gates (fill ready) and 1 gate (core state) (``make
  check-eco-e1``). The run record
  `E1 ECO <../runs/e1-first-eco.rst>`__ gives the six plans that ``SAT`` took
  to meet the slice sum's timing.
- Sign-off (runs e1-10 and e1-11) found no cell added, removed, resized or
  moved against E0 and the clock trees unchanged, and the base-layer XOR
  against E0 is empty at both levels (``make check-xor-e1``).
- ``make e1-images`` draws the routed E1 top and the kernel's placement into
  ``doc/e1/``.
- Against E0, the top's setup slack at SS fell from +70.9 to +58.4 ps, and
  the kernel's from +41.9 to +25.9 ps, on the kernel's ``rst_n`` into the
  queue's ready flop through two spares (`ready-mends
  <../runs/ready-mends.rst>`__).

Derivative F0
-------------

F0 is E1 with parity-protected tile buffers on the 256x34 bank, laid out
anew on every layer (see the plan's Derivative F0 and the interface's). Its
RTL is E1's with the two patches of ``steppings/`` and its bench E1's with
``steppings/f0_bench.patch``, both made in ``build/f0`` (``make f0-rtl``);
A0 to E1 and their builds stay as they are.

- ``make f0-layout`` builds every level to GDS and views, from the E1 RTL
  with its ready and ``CORE`` mends (runs f0-5 to f0-7). The kernel keeps
  E0's floorplan, the slices are sized from the top's die area goal (66.69
  um wide) and the top takes E0's pins in their order (359.802 x 117.45 um).
- ``make bench-f0`` runs the F0 bench on the F0 RTL (about 80 s): the twelve
  runs of E1 with the tests of the parity rule, the init after a core reset,
  injection, the partial 3D and 2D cases, the injection bound, the clear that
  meets a failure and the resets. The locked tests change in two named points
  only, the ``fill_tready`` figure after a core reset and the zeroed buffers.
- ``make check-f0-gating`` proves the 256x34 wrapper's gate against the
  256x32 reference two bits wider, and ``make check-f0-pins`` compares the
  top's abstract with E0's.
- ``make f0-images`` draws each level into ``doc/f0/``, and ``make
  f0-spine-tracks`` counts the routed top's nets across the spine.

Hand-off
--------

``make handoff`` writes the views of A0, B1, C0, D0, E0, E1 and F0. The
`Smithsonite-GRD integration notes <integration.rst>`__ list each view, how
it is made and what the chip must do: the feed points, the M7 reservation,
the fill neighbor's approval of B1's early release, the partitions' clock
pins, and what changes with C0 and D0 (the clock, power and the partitions'
clock pin delays, nothing at the pins) and with E0 (the outline, the pin
positions, the feed points and M7 bands over it, the clock pin delays and
power).
