E1 mutants of the saturation taps' valid
========================================

Two mutants of E1's changed lines survived the mutation of its 29 operator
sites. Each puts AND in place of OR in the valid that qualifies one of the
slice sum's saturation taps, ``saturated_i`` or ``saturated_q``, whose
operands are the two pair sums' valids. The pair sums' valids are the ORs of
two slices' ``psum_valid``, and every slice runs the same valid pipeline from
the same ``cmd_valid`` and the same partition reset. The two valids are
therefore equal in every cycle after a reset, and AND and OR of them agree.
Five bench runs had shown this, and we now prove it.

Method
------

The mutants are ``eco/e1_mutant_tap_i.patch`` and ``eco/e1_mutant_tap_q.patch``
on the E1 RTL. ``make e1-mutant-proof`` applies each to a copy of the E1 RTL,
checks that it changes a single assign and nothing else, and proves on the E1
top that the assign's two right-hand sides are equal in every cycle from the
third ``clk`` edge of the core reset on. The two designs then pass through the
same states, so each mutant is equivalent to the E1 RTL after a reset. The
proof reads the whole top with the slices' RTL. The kernel, the slices' lanes,
their y weighting and the grid banks are cut free, so their outputs may take
any value in any cycle, which covers what their RTL does. Both resets are
held for their minimum (8 ``clk``, 4 ``reg_clk`` edges) at the start, and
every input is free after that, both clocks and both resets included. The
engine is PDR, which finds the inductive invariant itself.

In the first three edges of the core reset the valids are not yet cleared and
the two expressions may differ. That difference can reach only the two tap
registers of the result stage, which load in every cycle and so agree again
two edges later, and ``SAT``, which the core reset holds cleared from the
third edge until after the release. Both designs therefore leave the reset in
the same state.

The equivalence checker was tried first, on the flat top with the partitions'
RTL and on the same top with the kernel, lanes and y weighting as black
boxes, both from a reset. It proved E1's own netlist, but gave no answer for
the mutants within 10 to 20 minutes, because the relation between the four
slices' pipelines lies inside one design. With the pipelines joined by
synthesis, which made the mutants' netlists identical to E1's, it could not
show that the joined registers start in their relation after the reset. Its
verdicts are in ``tools/log_excerpts_e1_mutants.txt``. The proof is
therefore decided by SymbiYosys.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
     - Run time
   * - ``e1_mutant_tap_i``, AND in the I tap's valid
     - survived five bench runs, not proved
     - proved
     - 3 s
   * - ``e1_mutant_tap_q``, AND in the Q tap's valid
     - survived five bench runs, not proved
     - proved
     - 3 s
   * - ``e1_mutant_control_tap_i_xor``, XOR in the I tap's valid
     - not run
     - refuted, counterexample at step 43
     - 3 s

.. code-block:: text

   e1_mutant_tap_i: u_slice_sum.saturated_i = (a_valid & b_valid) & overflow_i in place of (a_valid | b_valid) & overflow_i: proved, 3 s
   e1_mutant_tap_q: u_slice_sum.saturated_q = (a_valid & b_valid) & overflow_q in place of (a_valid | b_valid) & overflow_q: proved, 3 s
   mutant proof passed: 2 mutants equal to the E1 RTL
   [e1_mutant] summary: engine_0 (abc pdr) returned PASS
   [e1_mutant] DONE (PASS, rc=0)

The whole target takes about 11 s. The control mutant makes the I tap's valid
0 whenever both pair sums are valid, so a clamped valid plane never sets
``SAT``. ``make e1-mutant-proof-selftest`` requires that the proof refute it,
and the proof target itself fails when given it:

.. code-block:: text

   e1_mutant_control_tap_i_xor: u_slice_sum.saturated_i = (a_valid ^ b_valid) & overflow_i in place of (a_valid | b_valid) & overflow_i: differs, counterexample in .../e1_mutant/engine_0/trace.vcd, 3 s
   mutant proof FAILED: 1 of 2 mutants not proved
   [e1_mutant] summary:   failed assertion e1_mutant_env._witness_.check_flatten_dut__2788 at e1_mutant_node.sv:12.38-12.120 step 43

Taking the I tap's valid from the west pair sum alone is also proved equal, as
expected from the same invariant, so it cannot serve as the control.

Not checked
-----------

- The proof covers the E1 RTL. The routed E1 netlist stays covered by its own
  equivalence with that RTL.
- The kernel's RTL is not read. The proof holds for any ``cmd_valid`` it may
  drive, which every slice takes alike.
- The first three ``clk`` edges of a reset are covered by the argument above,
  not by the proof.
