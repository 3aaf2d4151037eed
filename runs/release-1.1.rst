Release 1.1: make signoff from a clean checkout, then the release runs
=====================================================================

Runs
----

- signoff-2: a fresh clone of main at commit ae48d83, with ``build/`` a link
  to an empty folder, then ``make signoff SIGNOFF_FLAGS=--record`` (layout at
  4 threads a level with the partitions side by side; sign-off at ``-j 3``
  for the five partition configurations and ``-j 5`` for the three tops,
  the own checks beside the tops). It wrote the C0 rows of
  ``runs/signoff.csv``; every A0 and B1 row came out unchanged.
- release-1.1: ``signoff run signoff/NAME.toml --release`` on each of the
  eight configurations, on the same build and at the same commit, with the
  figures that signoff-2 recorded (committed as 15e2b19, the same file).
  The partitions' runs started once
  signoff-2's partitions had passed (``-j 2``, beside signoff-2's tops), the
  tops' once signoff-2 had ended (``-j 5``).

Nothing of the layout was rebuilt after signoff-2, and the later commits
change documents and the recorded figures alone. A0's DEFs (slice, kernel,
top) and the B1 kernel's DEF have the same MD5 digests as release 1.0's
build, and C0's DEFs equal those of the runs c0-1 and c0-top-2.

signoff-2
---------

Wall time 127 min 42 s in all. The machine ran the partitions' release runs
beside the tops from minute 40 on, which slowed the tops.

.. code-block:: text

   layout: partitions (grd_slice grd_kernel) side by side at 4 threads each
   layout: partitions (1 min 22 s)
   layout: b1-rtl (1 min 25 s)
   layout: eco-b1 (2 min 18 s)
   layout: top (2 min 48 s)
   layout: c0-partitions (4 min 00 s)
   layout: gds-b1-top (4 min 27 s)
   layout: c0-layout (5 min 52 s)
   layout: every level of every stepping to GDS (5 min 52 s)
   level grd_kernel_b1: SIGNOFF PASS grd_kernel_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   level grd_slice: SIGNOFF PASS grd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_slice_c0: SIGNOFF PASS grd_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_kernel: SIGNOFF PASS grd_kernel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_kernel_c0: SIGNOFF PASS grd_kernel_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off: partitions done (39 min 06 s)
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
   own check check-b1-unchanged: pass
   own check flat-timing-b1: pass
   own check c0-checks: pass
   own check c0-flat-timing: pass
   level grd_top_b1: SIGNOFF PASS grd_top_b1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   level grd_top_c0: SIGNOFF PASS grd_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, record
   level grd_top: SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   sign-off: tops done (122 min 16 s)
   own check c0-ir-slices: pass
   own check c0-check-routed-grd_slice: pass
   own check c0-check-routed-grd_kernel: pass
   own check c0-check-routed-grd_top: pass
   own check c0-check-floorplan-grd_slice: pass
   own check c0-check-floorplan-grd_kernel: pass
   own check c0-check-floorplan-grd_top: pass
   own check c0-eq-routed: pass
   own check check-c0-pins: pass
   own check check-c0-pins-selftest: pass
   own checks done (127 min 39 s)
   whole sign-off: 127 min 39 s, every level and check passed

release-1.1
-----------

Each configuration gave SIGNOFF PASS with the release bars, the record
check comparing its figures with those of signoff-2. The partitions' runs
took 96 to 114 minutes beside signoff-2's tops (22:46 to 00:40), the tops'
53 to 57 minutes side by side (00:14 to 01:11).

.. code-block:: text

   SIGNOFF PASS grd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grd_slice_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS grd_top_b1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grd_top_c0: 31 passed; not applicable: frozen, antenna, rebuilt

Main figures
------------

Timing at SS with 5% OCV and 28 ps setup uncertainty, hold at FF, from
sign-off's own timing of each level (A0 and B1 at 943 ps, C0 at 892 ps).
Power and IR rest on the SRAMs' typical views, and the top's on the
partitions' own runs (estimates).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - IR VDD / VSS
     - Power (mW)
     - Mutants all / control
   * - grd_slice
     - +44.1
     - +2.0
     - 0.34 / 0.61%
     - 44.3
     - 29 of 30 / 14 of 20
   * - grd_kernel
     - +30.2
     - +8.5
     - 0.53 / 0.49%
     - 25.6
     - 26 of 30 / 17 of 20
   * - grd_kernel_b1
     - +30.2
     - +8.6
     - 0.53 / 0.49%
     - 25.6
     - 26 of 30 / 17 of 20
   * - grd_top
     - +77.6
     - +4.8
     - 0.52 / 0.43%
     - 206.0
     - 27 of 30 / 19 of 20
   * - grd_top_b1
     - +77.6
     - +4.8
     - 0.52 / 0.43%
     - 206.0
     - 28 of 30 / 19 of 20
   * - grd_slice_c0
     - +41.5
     - +10.3
     - 0.36 / 0.34%
     - 46.8
     - 29 of 30 / 14 of 20
   * - grd_kernel_c0
     - +45.1
     - +10.2
     - 0.56 / 0.51%
     - 27.0
     - 26 of 30 / 17 of 20
   * - grd_top_c0
     - +57.9
     - +6.3
     - 0.87 / 0.72%
     - 217.5
     - 28 of 30 / 19 of 20

- Flat timing: A0 (and B1) setup +24.4 ps at SS, hold +5.0 ps at FF,
  crossing skew 24.6 / 17.9 ps; C0 setup +36.0 ps, hold +6.3 ps, crossing
  skew 27.4 ps at SS and 21.1 ps at FF, under the 30 ps bar.
- C0's slice at its four positions (make c0-ir-slices): 0.36% on VDD and
  0.33 to 0.34% on VSS.
- C0's equivalence (make c0-eq-routed) proved every level's routed netlist
  against the C0 RTL. The top's proof keeps the partitions as black boxes,
  takes both clocks, judges the register crossing best effort and leaves the
  checker's rule against pulses on clocks and resets off.
- The C0 top's hand-off LEF has A0's outline and A0's 417 signal pins on the
  same edges at the same positions, and its supply straps keep A0's
  positions and widths (make check-c0-pins); the self-test failed on a copy
  with ``clk`` moved two pitches along its edge, as it must.
- Every C0 hold margin at FF is at or above A0's.
- Global route ends with 0 tracks of overflow in every partition, 9 in the
  A0 top and 3 in the C0 top (both open, runs/c0-top-landing.rst).

Not run or not covered
----------------------

- The design rule deck checks 102 of each top's 507 windows per run.
- C0's IR drop was not measured with A0's stock landing stacks, so the rise
  at the top from 0.52 to 0.87% is not split between the on-grid vias and
  C0's own clock tree and power.
