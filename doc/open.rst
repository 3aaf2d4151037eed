Open items
==========

These targets stay open, or are not covered by the runs of the current
release (1.4) and of E1 and F0 as signed off level by level since, which are
not yet released. The pending list of sign-off (``signoff/pending``) is empty,
and it takes rows of sign-off checks alone, so none of these has a row
there.

SLVT share
----------

- The tops of D0 (28.8%), E0 and E1 (30.2%) are over the 25% cap on SLVT
  cells in their final layouts, and ``check-routed-grd_top`` fails for
  them; every other level of every stepping is under it, F0's top at 19.0%
  (`ready-mends <../runs/ready-mends.rst>`__). Their placed cells were at
  11.5% and 7.9%: timing repair after the clock tree may swap cells to SLVT
  with no bound on the share, and the clock trees are built of SLVT
  buffers. D0's and E0's layouts are released and E1 keeps E0's cells, so the
  three stay as misses. A new layout needs repair with ``-skip_vt_swap``
  after placement, or a bound on the share, to mend it.

Ready and CORE timing in A0 to E0
---------------------------------

- A0 to E0 keep the three points that E1 mends (the interface, section
  Stepping E1): ``smp_ready`` can drop for a cycle while 63 words are held,
  a word or beat can be taken on the edge at which the core clears, and
  ``CORE`` reads 1 for about four ``reg_clk`` cycles after a register port
  reset alone. Their RTL and layouts are released and stay as they are.

Global route overflow
---------------------

- The top's global route ends with 9 tracks of overflow in A0 and B1, all
  against the adjusted capacity with free tracks left, which detailed
  routing closes with no marker; the partitions end with none. Soft
  blockages beside the M7 landing straps brought it down from 20 to 9 (13
  in top-13); no variant of blockages, padding, density or layer reserve
  reached zero. What limits it is the capacity left beside the landing
  straps' via stacks, which the spine's east-west wires cross
  (`top-landing-columns <../runs/top-landing-columns.rst>`__). The target
  stays open.
- C0's top ends global route with 3 tracks of overflow, on M2 in the spine's
  top rows under the slices' pins. On-grid stack vias took it from 11 to 3;
  landing on alternate rails reached 4 but doubled the VDD drop (1.04%), and
  no variant reached zero (`c0-top-landing <../runs/c0-top-landing.rst>`__).
  The target stays open, and detailed routing closes it with no marker.
- D0's top ends global route with 4 tracks of overflow, on M2 and M4 in the
  spine under u_slice1's west end. The band under the slices' pins took it
  from 8 to 4 (from 6 to 1 on the first D0 partitions); the detailed router
  closes it with no marker (`d0-first-layout
  <../runs/d0-first-layout.rst>`__). The target stays open.
- E0's top, as release 1.4 rebuilt it (run e0-5's layout), ends global
  route with 1 track over the adjusted capacity on M6 under u_slice1, with
  free tracks left; its run record gave 0 for the earlier run e0-4
  (`e0-first-layout <../runs/e0-first-layout.rst>`__). Detailed routing
  closes it with no marker. The target stays open.
- F0's top ends global route with 4 tracks over the adjusted capacity since
  its RTL took the ready mends (run f0-7; 2 before, in the gap between
  slices 0 and 1 beside a VSS landing strap). A wider placement clearance
  beside the landing straps (1.0 um against E0's 0.75 um) cleared that spot
  but left 1 track in the band under slice 1's pins, so F0 keeps E0's
  settings; detailed routing closes it with no marker (`f0-first-layout
  <../runs/f0-first-layout.rst>`__). The target stays open.

Hold margins
------------

- D0's top meets hold at FF by +4.5 ps, 0.3 ps under A0's +4.8 ps (C0
  +6.3 ps); its partitions are above A0's (slice +10.8, kernel +9.0 ps). At
  the slice's macro pins D0's hold at FF is +17.7 ps, above the level's A0
  margin but under A0's +29.1 ps at the same pins (`d0-first-layout
  <../runs/d0-first-layout.rst>`__).
- E0's kernel meets hold at FF by +4.5 ps in sign-off, at ``scan_in[7]``
  into the first flop of its chain with the port's minimum input delay of
  zero: above zero, and under D0's +9.0 ps and A0's +8.5 ps. At the
  kernel's macro pins E0's hold at FF is +14.2 ps (the queue's register
  file), above the level's A0 margin but under A0's +16.9 ps at the same pins
  (`e0-first-layout <../runs/e0-first-layout.rst>`__).
- The slice meets hold at FF by +2.0 ps on its fill control inputs, whose
  minimum delay is taken as zero; flat timing reads the same endpoints at
  +8.0 to +9.4 ps (Smithsonite-GRD plan, section Hold margins).

Not covered by the runs
-----------------------

- The slice has no macro-free 40 x 40 um window in any stepping (in E0 its
  free rows are 15.3 um high under the banks and 17.3 um wide between them),
  so the window rule for spares has nothing to judge there; the slice's
  spares stand on the spare grid (2.37% of E0's routed cells).
- ``grd_top_b1`` has no ``[frozen]`` table, because its top is A0's own
  layout and sign-off refuses to compare a layout with itself. The own check
  ``check-b1-unchanged`` finds the top's files identical instead.
- C0's, D0's, E0's and E1's top equivalence is proved with both clocks, crossings
  judged best effort and the checker's rule against pulses on clocks and
  resets off, which found no partner for the read data's word register;
  sign-off's crossing and structure checks judge those in full.
- The design rule deck checks a fifth of the top's windows per draw, as the
  sign-off command is built to: 102 of the top's 507 windows in each top
  run of A0 to D0, 84 of 420 in E0's. The rest are unchecked.
- The spare mapping of the B1 changes runs on Yosys and ABC in place of
  the synthesis tool (`tools <../tools/README.rst>`__).
- Mutants left alive are each read and either killed by a test or argued
  equivalent in `mutant-survivors <../runs/mutant-survivors.rst>`__; the
  slice's control score sits on the 70% bar.

Stepping E1
-----------

- E1's kernel setup at SS fell from +41.9 ps (E0) to +25.9 ps, on the
  kernel's ``rst_n`` input into the queue's ready flop through two spares,
  and its top's from +70.9 to +58.4 ps (runs e1-10 and e1-11).
- A script that mutated each of the 29 operator sites on E1's changed lines
  left two survivors, AND in place of OR in the valid of the slice sum's I
  and Q taps. Both are proved equal to the E1 RTL (``make
  e1-mutant-proof``, `e1-mutant-proof <../runs/e1-mutant-proof.rst>`__),
  because the two pair sums' valids are equal in every cycle after a reset.
  The proof is an induction by SymbiYosys over the top with the slices' RTL
  and the kernel, lanes and y weighting left free, and the first three
  ``clk`` edges of a reset are covered by argument. It stands in for the
  equivalence checker, which gave no answer on these mutants in four
  attempts (`tools <../tools/README.rst>`__).
- ``SAT`` is specified as set at most eight cycles after the ``res_valid``
  of the clamped sample, the bound that the bench checks; its taps reach
  the sticky flop two or three cycles after the clamp.
- The spare mapping of E1's saturation flag is written by hand and checked
  over every input value by the planner; the mapper's networks took 31 and
  more gates against the limit of 30.

Derivative F0
-------------

- Release 1.5, the whole ``make signoff`` over A0 to F0 from a clean
  checkout with the release bars, has not been run; F0 is signed off by its
  own runs f0-5 to f0-7 and its own checks, and E1 by e1-10 and e1-11.
- Besides the two changes of the locked tests that finding F39 names (the
  ``fill_tready`` figure after a core reset and the zeroed buffers), the F0
  bench patch adapts the locked register tests to F0's register map: ``ID``
  reads 0x4752_4403, and the sweep of unlisted addresses treats 0x45
  (``PERR_INJECT``) as a read and write register, so the locked tests never
  inject. Each locked run also ends with a read of ``PERR`` and
  ``PERR_INFO``.
- Sign-off's mutants left one survivor in F0's lines at the slice: the
  reset of the flag's first flop (``perr_c7``) removed. The flop loads the
  read valid, which the core reset holds low, so it is cleared one cycle into
  any reset of at least 8 cycles, and the two later flops are reset anyway:
  the ports never see it. No test can kill it.
- The exact cycle at which ``PERR`` and ``PERR_INFO`` take a failure (two
  before its ``res_valid``) is checked at the ports through register reads
  placed against the failure, as ``parity_clear`` sweeps a clear across it,
  not by a probe inside the block.
