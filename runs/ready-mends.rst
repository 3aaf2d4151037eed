Ready and CORE at the resets, and the SLVT share of the routed layouts
======================================================================

Runs e1-10 to e1-11 and f0-5 to f0-7 (commit 59a4b3e), with e0-6 for the
E0 slice that E1 keeps. Three faults at the ports of E1 and F0 were mended
in the E1 RTL patches, which F0 inherits, and the SLVT share is now measured
on each level's final cells.

Causes and mends
----------------

- ``smp_ready``: the queue's ready flop counted a word in every cycle in
  which ``smp_ready`` was high, taken or not, so with 63 words held and no
  word offered it toggled. It now counts ``smp_valid & smp_ready``; the
  word taken and the read select between limits on the words already held.
- ``smp_ready`` and ``fill_tready`` at a core reset: the ready flops were
  cleared by the reset of the logic behind them, one edge after that logic.
  The queue's ready flop now also clears from the kernel's ``rst_n``, a cycle
  ahead of its reset flop, and the fill controller takes the AND of the top's
  partition and core resets, so both ports fall at edge 2 after ``rst_n``
  falls and rise at edge 5 after it rises (F0's ``fill_tready`` at 516).
- ``CORE``: the synchronizer that brings the core's reset state into
  ``reg_clk`` was cleared by ``reg_rst_n`` to "in reset". It now has no
  reset, as both clocks run during every reset.

The first mend gated each ready port with its logic's reset. In E1's ECO that
put the kernel's reset tree (300 ps) on ``smp_ready``'s output path, and
gating ``fill_tready``'s D put two spares after its ``fill_tvalid`` path, so
both were replaced before sign-off:

.. list-table:: E1 ECO plans, router's timing at SS
   :header-rows: 1

   * - Plan
     - Kernel
     - Top
   * - ports gated with the logic's reset
     - -40.6 ps, reset flop to ``smp_ready``
     - stopped: the port buffer is dont-touch (the ECO now lifts it)
   * - ready flops' D gated with the reset a cycle ahead
     - +12.1 ps, ``rst_n`` to the ready flop
     - -39.6 ps, ``fill_tvalid`` to ``fill_tready``'s D
   * - fill controller reset from both flops (kernel as above)
     - +12.1 ps
     - +49.5 ps

In the top the 16 pins of the fill controller that read the core reset (7
inverted, 9 plain) take a spare NAND of the core and partition resets and two
inverters of it; each pin reaches fill controller flops alone, which the
planner checks. The kernel's count reads the word taken through a spare
inverter and NAND at the two pins that read the ready flop's QN. The spares:
kernel sample ready 4 gates, top fill ready 4 and core state 1
(``check-eco-e1``), with no cell added, removed, resized or moved.

Results
-------

.. list-table:: Sign-off, before (runs e1-7, e1-8, f0-2, f0-3) and after
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Power
     - IR VDD / VSS
   * - grd_kernel_e1
     - +41.9 -> +25.9 ps (``rst_n`` to the ready flop)
     - +4.5 -> +5.4 ps
     - 18.34 mW
     - 0.31 / 0.26%
   * - grd_top_e1
     - +60.4 -> +58.4 ps
     - +6.8 -> +6.8 ps
     - 138.6 mW
     - 0.67 / 0.53%
   * - grd_kernel_f0
     - +39.7 -> +32.5 ps
     - +9.9 -> +6.2 ps
     - 18.23 -> 18.16 mW
     - 0.30 / 0.26%
   * - grd_top_f0
     - +60.1 -> +45.9 ps
     - +6.5 -> +5.8 ps
     - 144.47 -> 144.22 mW
     - 0.66 / 0.54%

grd_slice_e0 (e0-6) and grd_slice_f0 (f0-5) matched their recorded figures.
Every run ended SIGNOFF PASS; the tops caught every planted fault (E1 11 of
11, F0 15 of 15), the four that undo the mends included, each failing the run
``+test=resets,queue_room,core_port_reset,reset_ready +seed=2``. Flat timing
reads +31.9 / +7.0 ps for E1 (crossing skew 22.3 / 14.9 ps) and +27.2 /
+5.3 ps for F0 (22.8 / 17.9 ps). E1's kernel and top and every F0 level were
proved equal to their RTL (``e1-eq-routed``, ``f0-eq-routed``).

F0's top now ends global route with 4 tracks over the adjusted capacity (2
before), at its tightest spot (281.6, 10.3) um; the router left no marker.

SLVT share of the final cells
-----------------------------

``check-routed-LEVEL`` now counts the cells of ``9_final.def`` (taps and
fillers aside) and fails over 25%. Metal-only steppings keep their base's
cells, so B1 is A0 and E1 is E0.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Slice
     - Kernel
     - Top
   * - A0, B1
     - 11.6%
     - 4.5%
     - 23.2%
   * - C0
     - 12.2%
     - 7.6%
     - 15.8%
   * - D0
     - 18.6%
     - 4.7%
     - 28.8% (over)
   * - E0, E1
     - 15.0%
     - 6.4%
     - 30.2% (over)
   * - F0
     - 15.1%
     - 6.8%
     - 19.0%

E0's top held 7.9% SLVT when placed. Timing repair after the clock tree swaps
cells to SLVT without limit, and the tree's buffers are BUFx12f in SLVT (144
of E0's 2,138 SLVT cells). D0's and E0's layouts are released and E1 is their
metal respin, so the three tops stay over the cap as listed misses.

Not run
-------

The whole ``make signoff`` over A0 to F0 was not run; the own checks of E1,
F0 and the routed checks of every stepping ran in ``make signoff``'s lanes
(``OWN_CHECKS_ONLY=1``), and ``check-f0-pins`` after ``handoff-e0``.
