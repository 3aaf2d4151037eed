Mutants: the survivors of the last whole runs
=============================================

Run: the bench as changed here, then on each level in turn
``signoff run signoff/LEVEL.toml --only design,bench,mutants,coverage`` with
``--out build/signoff/mut_LEVEL`` (slice and top with ``-j 3``, kernel with
``-j 2``). The draw is fixed per configuration, so these runs drew the same
mutants as the whole runs. A line of the new test was wrapped after the top's
mutants had been built, with no change of behaviour, and the top's design and
bench checks were run again on the final text (``--out
build/signoff/mut_grd_top_final``).

The last whole runs left 19 survivors: 7 on the slice, 7 on the kernel and 5 on
the top. We read each mutated line against the interface. One of them shows at
the ports, one needs a long count, and the other 17 change nothing that the
ports show.

Table write in test mode
------------------------

Top #27 ties the chip enable of the y/z table's SRAM to 1 at the macro pin, in
place of ``ce & ~test_mode``. The interface says that test mode holds every
SRAM off, so a ``TBL_CTRL`` write with ``test_mode`` high must leave the table
as it was. With the gates open, that write stores a row made of eight copies
of the ``TBL_CTRL`` word, because every ``TBL_DATA`` register reloads from the
last request in test mode.

The ``tlast`` run now writes one x row and one y/z row with ``test_mode``
high, each with random upper ``TBL_CTRL`` bits, then resets the core (which
restores the registers and keeps the tables) and runs a 2D tile whose 40
samples read only those two rows. The bench model leaves a row unchanged for a
``TBL_CTRL`` write that starts in test mode. With the mutant put in by hand
(the y/z table alone), the run fails on the first samples:

.. code-block:: text

   ERROR cycle 16118: result ff90930005950158, expected 00d6440070010158 (tile 0, 2D)
   BENCH FAIL tlast: 21 errors

The A0 RTL passes all 11 runs in about 5 s, as before. No run was added.

COUNT bit 26
------------

Kernel #1 holds bit 26 of ``COUNT`` at 0. ``COUNT`` is read-only and cleared
by the core reset, so the bit is reached only after 2^26 issue strobes (about
67 million cycles, over 10 minutes of the bench). It stays a survivor.

Survivors that change nothing at the ports
------------------------------------------

The rest fall into a few groups.

- An enable stuck at 1 on a register whose only reader loads on the next
  valid of the same pipeline, one cycle after the register's own valid
  (kernel #19, #99, #105, top #21, #106, slice #91, #93, #98). A register that
  loads every cycle then holds, at each load of its reader, the value that the
  gated one would hold. Inside a reset both gates are open anyway, and the
  reset clears the valids, so no reader loads from a value left by the reset.
  The split registers of top #106 have one later reader, the z coefficients
  two cycles on, and the queue's read word cannot change in between, because
  a 3D sample holds back the next issue for three cycles.
- The reset term dropped from a gate of a pipeline register (kernel #6,
  #110). The register is reloaded behind the next sample before anything
  reads it, and ``res_data`` is cleared by the reset and loaded only with a
  result, so what the register took during the reset never reaches a port.
- A bank read in every idle cycle (slice #96, #101, #109, top #20). A lane
  takes a bank's word only in the cycle after a read of that buffer, when the
  extra read has returned the same word, and fill and compute never meet on
  one buffer. In test mode these banks stay off, as in the RTL.
- ``plane_wait`` reset to 2 instead of 0 (kernel #4). It is back at 0 two
  cycles after the core leaves reset, while the sequencer sees a full buffer
  six cycles after it at the earliest (the first beat, then the close, the
  bank write and the full report), so no issue is held back.
- The clock of the ``TBL_DATA5`` register's gate inverted (top #29). The
  register then loads on the falling edge in the middle of the cycle in which
  its write starts, half a cycle early. It is read only by later register accesses and
  by a later ``TBL_CTRL`` write, so the values seen are the same.
- ``test_mode`` inverted at the test pin of lane 0's cycle 7 gate (slice #4).
  In functional mode the gate is open, which is the first group. In test mode
  the gate follows its enable, and the interface gives only ``iss_tag`` there.

As a check beyond the bench, each of these 17 was also put by hand into a copy
of the RTL with its modules renamed, and the copy and the RTL were driven side
by side with the same random inputs for 2,000,000 cycles of ``clk``: 99 core
resets, register port resets, 38,685 register accesses (tables written at
random, ``CFG`` changed), early ``fill_tlast`` and tile ends, and 588,463
results, of which 559,007 were not zero. Every output was compared in every
cycle, with ``test_mode`` low. No output differed for any of them. The
slice's seven went into all four slices, and slice #4, #93, #96, #101 and
#109 and top #20 also into every lane or bank, so #96 with #101 and #109 with
top #20 were one run each. Top #27, in both tables, showed no difference
either, since it differs in test mode alone. Two changes that must show were
run the same way as a check of this comparison: a 3D plane spacing of three
cycles differed from cycle 1,489, and the ``COUNT`` gate without its reset
term from cycle 30,472. This comparison is not part of the bench.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Verdict
   * - top
     - 27
     - y/z table ``ce_in`` tied to 1
     - caught by ``test=tlast``
   * - top
     - 20
     - ``u_slice3`` bank A0 ``ce`` stuck at 1 before ``~test_mode``
     - equivalent, idle bank read
   * - top
     - 21
     - tag line stage 9 enable stuck at 1
     - equivalent, one-cycle stage
   * - top
     - 29
     - ``TBL_DATA5`` gate clock inverted
     - equivalent, loads half a cycle early
   * - top
     - 106 (control)
     - coordinate split gate enable stuck at 1
     - equivalent, one-cycle stage
   * - kernel
     - 1
     - ``COUNT`` bit 26 stuck at 0
     - survivor, needs 2^26 strobes
   * - kernel
     - 4
     - ``plane_wait`` reset value 2
     - equivalent, no issue within two cycles of a reset
   * - kernel
     - 6
     - tag line stage 3 gate without the reset term
     - equivalent, reset value never read
   * - kernel
     - 19
     - queue input register gate enable stuck at 1
     - equivalent, one-cycle stage
   * - kernel
     - 99 (control)
     - ``valid_c4`` stuck at 1 (tap weight gate)
     - equivalent, one-cycle stage
   * - kernel
     - 105 (control)
     - tag line stage 7 gate enable stuck at 1
     - equivalent, one-cycle stage
   * - kernel
     - 110 (control)
     - tap sum gate without the reset term
     - equivalent, reset value never read
   * - slice
     - 4
     - lane 0 cycle 7 gate test pin inverted
     - equivalent in functional mode
   * - slice
     - 91 (control)
     - ``wy_c8`` gate enable stuck at 1
     - equivalent, one-cycle stage
   * - slice
     - 93 (control)
     - lane 1 cycle 7 gate enable stuck at 1
     - equivalent, one-cycle stage
   * - slice
     - 96 (control)
     - buffer 1 bank 1 ``read_hit`` stuck at 1
     - equivalent, idle bank read
   * - slice
     - 98 (control)
     - ``wy_c7`` gate enable stuck at 1
     - equivalent, one-cycle stage
   * - slice
     - 101 (control)
     - buffer 0 bank 3 ``read_hit`` stuck at 1
     - equivalent, idle bank read
   * - slice
     - 109 (control)
     - buffer 1 bank 3 ``ce`` stuck at 1 before ``~test_mode``
     - equivalent, idle bank read

Scores
------

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - grd_slice
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 14 of 20 (70%)
     - 14 of 20 (70%)
   * - grd_kernel
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - grd_top
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)

The slice's control score stays on its bar of 70%, and the kernel's score over
all modules stays one mutant above its bar. Neither can rise with the draw as
it is, because all their survivors but ``COUNT`` bit 26 are equivalent. The
design, bench and coverage checks passed on all three levels.
