Release 1.0: make signoff from a clean checkout, then the release runs
=====================================================================

Runs
----

- signoff-1: a fresh clone of main at commit 929bcc0, with ``build/`` a link
  to an empty folder, then ``make signoff SIGNOFF_FLAGS=--record`` (layout at
  4 threads a level with the partitions side by side; sign-off at
  ``-j 4`` for the partitions and ``-j 5`` for the tops, the own checks
  beside the tops). It renewed ``runs/signoff.csv`` for every level that
  passed.
- signoff-1b: grd_top_b1 again, on the same build, at commit f533f1c:
  ``signoff run signoff/grd_top_b1.toml --record --only`` with the checks
  that give the recorded figures. signoff-1's ``--record`` had already
  written grd_top_b1's rows though that run failed, and signoff-1b measured
  the same values, so ``runs/signoff.csv`` did not change.
- release-1.0: ``signoff run signoff/NAME.toml --release`` on each of the
  five configurations, on the same build: the partitions' at commit
  b8f2179 and the tops' at f533f1c, which differ only in grd_top_b1's
  configuration and the unchanged-level check.

Nothing of the layout was rebuilt after signoff-1: the commits after
929bcc0 change no input of synthesis, layout, ECO or GDS merge, except the
B1 top's DEF, which became a copy of A0's in the B1 folder (b8f2179).

signoff-1
---------

Wall time 77 min 48 s in all.

.. code-block:: text

   layout: partitions (grd_slice grd_kernel) side by side at 4 threads each
   layout: partitions (1 min 09 s)
   layout: b1-rtl (1 min 11 s)
   layout: eco-b1 (2 min 02 s)
   layout: top (2 min 31 s)
   layout: gds-b1-top (2 min 58 s)
   layout: every level of every stepping to GDS (2 min 58 s)
   level grd_kernel_b1: SIGNOFF PASS grd_kernel_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   level grd_slice: SIGNOFF PASS grd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_kernel: SIGNOFF PASS grd_kernel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off: partitions done (24 min 11 s)
   own check checks: pass
   own check flat-timing: pass
   own check ir-slices: pass
   own check check-routed-grd_slice: pass
   own check check-routed-grd_kernel: pass
   own check check-routed-grd_top: pass
   own check check-floorplan-grd_slice: pass
   own check check-floorplan-grd_kernel: pass
   own check check-floorplan-grd_top: pass
   own check eq-b1: pass
   own check check-eco-b1: pass
   own check check-eco-b1-selftest: pass
   own check check-xor: pass
   own check check-xor-selftest: pass
   own check handoff: pass
   level grd_top_b1: FAILED (SIGNOFF FAIL grd_top_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record)
   level grd_top: SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   sign-off: tops done (77 min 46 s)
   whole sign-off: 77 min 46 s, FAILED

grd_top_b1 failed on one item, ``frozen.start is the final layout itself``:
its ``[frozen]`` table started from A0's top DEF, and B1's top is that DEF.
A copy of it in the B1 folder (b8f2179) was refused the same way, since the
check compares content. The B1 top is not changed by the ECO, so its
configuration now freezes nothing (f533f1c), and ``make check-b1-unchanged``
finds its DEF and netlist identical to A0's; ``make check-xor-grd_top`` finds
its base layers unchanged with the B1 kernel merged in. Every other check of
grd_top_b1 passed in signoff-1.

Main figures
------------

Timing at SS with 5% OCV and 28 ps setup uncertainty, hold at FF, from
sign-off's own timing of each level; the top's power and IR rest on the
partitions' own runs and the SRAMs' typical views (estimates).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - IR VDD / VSS
     - Power (mW)
     - Mutants all / control
     - DRC
   * - grd_slice
     - +44.1
     - +2.0
     - 0.34 / 0.61%
     - 44.3
     - 29 of 30 / 14 of 20
     - 0
   * - grd_kernel
     - +30.2
     - +8.5
     - 0.53 / 0.49%
     - 25.6
     - 26 of 30 / 17 of 20
     - 0
   * - grd_kernel_b1
     - +30.2
     - +8.6
     - 0.53 / 0.49%
     - 25.6
     - 26 of 30 / 17 of 20
     - 0
   * - grd_top
     - +77.6
     - +4.8
     - 0.52 / 0.43%
     - 206.0
     - 27 of 30 / 19 of 20
     - 0 on 102 of 507 windows
   * - grd_top_b1
     - +77.6
     - +4.8
     - 0.52 / 0.43%
     - 206.0
     - 28 of 30 / 19 of 20
     - 0 on 102 of 507 windows

- Flat timing (make flat-timing, A0): setup +24.4 ps at SS, hold +5.0 ps at
  FF; crossing skew 24.6 ps at SS and 17.9 ps at FF over 1,149 registers.
- The slice at its four positions (make ir-slices): 0.33 to 0.34% on VDD
  and 0.60 to 0.61% on VSS.
- B1: the issue gap is 6 cycles after every 2D tile's end word and 9 after
  every 3D one (+test=overlap, goals of grd_kernel_b1 and grd_top_b1). The
  ECO touched 70 nets (sign-off counts 71 rerouted) and used 14 spare gates
  for the tile overlap and 18 gates and one flop for the halo flag; the
  router read +24.4 ps setup and +8.6 ps hold on the B1 kernel, and at least
  +236 ps setup at SS through the rewired nets. The equivalence check proved
  the B1 kernel's routed netlist equal to the patched RTL. The base-layer
  XOR found 19 layers compared and every XOR empty at each level, and its
  self-test failed on a moved cell as it must. ``make handoff`` wrote 36
  views for each stepping.
- The top's global route ended with 9 tracks of overflow against the
  adjusted capacity, all with free tracks; the partitions' ended with none.
  The router then left no marker at any level.

release-1.0
-----------

Every configuration gave SIGNOFF PASS with the release bars, the record
check included (every main figure within its tolerance of signoff-1's):

.. code-block:: text

   SIGNOFF PASS grd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grd_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS grd_top_b1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal signoff-1's, except the B1 top's mutants, a draw of its
own: 28 of 30 and 19 of 20 caught. The partitions ran at ``-j 2`` side by
side (about 45 minutes), grd_top at ``-j 5`` (55 minutes) and grd_top_b1 at
``-j 14`` (26 minutes). Short excerpts of the five reports are in
``doc/signoff/``.

Not run
-------

- The design rule deck's other windows of the top: each top run checks the
  102 of 507 that sign-off draws.
- ``make check-b1-unchanged`` and ``make flat-timing-b1`` joined ``make
  signoff`` after signoff-1 (9ed7fbf and 0f10f5a); both were run on the
  same build at f533f1c and passed: the slice's and the top's files are
  identical in A0 and B1, and B1's flat timing equals A0's (+24.4 ps at SS,
  +5.0 ps at FF, crossing skew 24.6 and 17.9 ps).
- No equivalence run compares the B1 slice and top with A0's: they are the
  same files.
