Release 1.2: make signoff from a clean checkout, then the release runs
=====================================================================

Runs
----

- signoff-3: a fresh clone of main at commit 49ce3f1, with ``build/`` a link
  to an empty folder, then ``make signoff SIGNOFF_FLAGS=--record`` (layout at
  4 threads a level with the partitions side by side; sign-off at ``-j 3``
  for the seven partition configurations and ``-j 5`` for the four tops,
  the own checks beside the tops). It wrote the D0 rows of
  ``runs/signoff.csv`` (committed as 0dcd3f7 and 7c745c2); every A0,
  B1 and C0 row came out unchanged.
- release-1.2: ``signoff run signoff/NAME.toml --release`` on each of the
  eleven configurations, on the same build and at the same commit, with the
  figures that signoff-3 recorded. The partitions' runs started once
  signoff-3's partitions had passed (``-j 2``, beside signoff-3's tops), and
  each top's once signoff-3's run of that top had ended (``-j 4``).

Nothing of the layout was rebuilt after signoff-3, and the later commits
change documents and the recorded figures alone. The DEFs of A0 (slice,
kernel, top), of the B1 kernel and of C0 (slice, kernel, top) have the same
MD5 digests as release 1.1's build, and D0's DEFs equal those of the runs
d0-2.

signoff-3
---------

Wall time 193 min 45 s in all. The machine ran the partitions' release runs beside
the tops from minute 55 on, and each top's release run once that top had
passed, which slowed the own checks.

.. code-block:: text

   layout: partitions (grd_slice grd_kernel) side by side at 4 threads each
   layout: partitions (1 min 16 s)
   layout: b1-rtl (1 min 19 s)
   layout: eco-b1 (1 min 56 s)
   layout: top (2 min 19 s)
   layout: c0-partitions (3 min 16 s)
   layout: d0-partitions (4 min 29 s)
   layout: gds-b1-top (4 min 51 s)
   layout: c0-layout (6 min 10 s)
   layout: d0-layout (7 min 27 s)
   layout: every level of every stepping to GDS (7 min 27 s)
   level grd_kernel_b1: SIGNOFF PASS grd_kernel_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   level grd_slice: SIGNOFF PASS grd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_slice_d0: SIGNOFF PASS grd_slice_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_slice_c0: SIGNOFF PASS grd_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_kernel: SIGNOFF PASS grd_kernel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_kernel_c0: SIGNOFF PASS grd_kernel_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   level grd_kernel_d0: SIGNOFF PASS grd_kernel_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off: partitions done (55 min 05 s)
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
   level grd_top: SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   level grd_top_c0: SIGNOFF PASS grd_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, record
   level grd_top_d0: SIGNOFF PASS grd_top_d0: 30 passed; not applicable: frozen, antenna, rebuilt, record
   sign-off: tops done (158 min 43 s)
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
   own check d0-checks: pass
   own check d0-flat-timing: pass
   own check d0-ir-slices: pass
   own check d0-check-routed-grd_slice: pass
   own check d0-check-routed-grd_kernel: pass
   own check d0-check-routed-grd_top: pass
   own check d0-check-floorplan-grd_slice: pass
   own check d0-check-floorplan-grd_kernel: pass
   own check d0-check-floorplan-grd_top: pass
   own check d0-eq-routed: pass
   own check check-d0-pins: pass
   own check check-d0-pins-selftest: pass
   own check check-d0-gating: pass
   own check check-d0-gating-selftest: pass
   own checks done (193 min 45 s)
   whole sign-off: 193 min 45 s, every level and check passed

release-1.2
-----------

Each configuration gave SIGNOFF PASS with the release bars, the record
check comparing its figures with those of signoff-3. The partitions'
runs took 61 to 70 minutes (05:48 to 07:44, the first two started at 05:48
and the other five at 06:34), the tops' 66 to 68 minutes side by side
(07:26 to 08:39).

.. code-block:: text

   SIGNOFF PASS grd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grd_slice_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_slice_d0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_kernel_d0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS grd_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS grd_top_b1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grd_top_c0: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS grd_top_d0: 31 passed; not applicable: frozen, antenna, rebuilt

Main figures
------------

Timing at SS with 5% OCV and 28 ps setup uncertainty, hold at FF, from
sign-off's own timing of each level (A0 and B1 at 943 ps, C0 and D0 at
892 ps). Power and IR rest on the SRAMs' typical views, and the top's on the
partitions' own runs (estimates). A0, B1 and C0 are as in release 1.1.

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
   * - grd_slice_d0
     - +37.6
     - +10.8
     - 0.19 / 0.20%
     - 29.2 (goal 32.0)
     - 30 of 30 / 15 of 20
   * - grd_kernel_d0
     - +37.1
     - +9.0
     - 0.30 / 0.27%
     - 18.4 (goal 20.0)
     - 26 of 30 / 17 of 20
   * - grd_top_d0
     - +73.0
     - +4.5
     - 0.51 / 0.53%
     - 138.3 (goal 152)
     - 28 of 30 / 19 of 20

- Flat timing: A0 (and B1) and C0 as in release 1.1. D0 setup +29.5 ps at
  SS, hold +4.5 ps at FF, crossing skew 16.6 ps at SS and 11.8 ps at FF.
  The check now fails on a skew over 30 ps, and A0, B1 and C0 still pass it.
- D0's slice at its four positions (make d0-ir-slices): 0.186 to 0.188% on VDD and 0.196 to 0.200% on VSS, the worst at the slice's clock root in each.
- D0's equivalence (make d0-eq-routed) proved every level's routed netlist
  against the D0 RTL, the top as C0's. The gating check proved each memory
  wrapper kind against C0's (six proofs by 4-step induction), and its
  self-test saw it fail on the 256x32 wrapper's gate enabled by
  ``ce | we``.
- The D0 top's hand-off LEF has A0's outline and 417 signal pins (make
  check-d0-pins), and the self-test failed on ``clk`` moved two pitches.
- D0's top hold at FF (+4.5 ps) is 0.3 ps under A0's (+4.8 ps); its
  partitions' are above A0's.
- Global route ends with 0 tracks of overflow in every partition, 9 in the
  A0 top, 3 in the C0 top and 4 in the D0 top (all open).

Not run or not covered
----------------------

- The design rule deck checks 102 of each top's 507 windows per run.
- D0's power, like every power figure here, rests on the SRAMs' typical-only
  views and the kit's model of their clock pins.
- The gating check is a zero-delay proof at half-period steps; enable timing
  and glitches are left to sign-off's clock gating checks.
