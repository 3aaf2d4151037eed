Top: whole sign-off against the rebuilt partitions
==================================================

Run: ``signoff run signoff/grd_top.toml -j 14 --record`` on the routed top of
this commit, with the partitions' views, GDS and whole runs of route-6, after
``make gds-grd_top`` and ``make flat-timing``.

Three earlier whole runs of this top stopped short, each on a fault of the
flow or the configuration rather than of the layout:

- The first read a GDS of the previous layout. The top's GDS depended on its
  DEF by date, and the DEF has no rule of its own, so the final stage's rerun
  left the old GDS; sign-off's layout-to-GDS comparison found 160,409 shapes
  missing. The merge now reruns on a digest of its inputs.
- The second held the slice against a report of an older slice, because the
  configuration named partition reports under folders of earlier runs. It now
  names the default folders of the partitions' whole runs.
- The third found the slice in the top's GDS not drawn as in its own: the
  slice and the kernel both defined ``VIA56_2_2_66_58`` and
  ``VIA34_1_2_58_52`` with different enclosures, and the merge kept one
  drawing for both. Each level's own vias now take its name (route-6).

The third run also read the drop with the rebuilt partitions for the first
time. VDD passed, and VSS read 1.086% at a clock tree buffer in the spine under
a reserved M7 band, where the rails were fed only from landing straps 4 to 8
um away:

.. code-block:: text

   fail drop/VSS: 1.0856 % (at most 1), 7.6 mV at clkbuf_9_2__f_clk (214.65, 5.94)

All of the 15 worst spots lay at 17 to 23 um of the 24 um band period, that is
under a band, and most were tree buffers. Two changes followed, each judged
by an ``ir`` run of its own:

.. list-table::
   :header-rows: 1

   * - Top
     - Drop VDD (%)
     - Drop VSS (%)
     - Where
   * - as routed
     - under 1 (passed)
     - 1.086
     - tree buffer under the band at 208 to 216 um
   * - 34 tree buffers moved past the nearer band edge
     - 0.956
     - 1.017
     - buffers just past the band edges
   * - straps at 0.9, 1.65 and 14.95 um of each period down to the rails
     - 0.583
     - 0.549
     - spine, no longer at a band

The top was then rebuilt from its grid on. The router kept no marker and met
setup by 58.3 ps and hold by 5.0 ps. Flat timing met setup by 24.4 ps at SS
and hold by 5.0 ps at FF, with a crossing skew of 22.4 ps at SS and 16.7 ps at
FF.

A fourth run was stopped once its drop had passed, to take out of the pending
list the rows that no longer failed, and this run followed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.58314 % (at most 1), 4.08 mV at clock_delay_12437 (124.038, 11.61)
         pass drop/VSS: 0.54943 % (at most 1), 3.85 mV at clkbuf_leaf_8_clk (216.324, 5.94)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 102 of the die's 507 windows; --seed draws others
   PASS  levels       2 of 2 items passed
   SIGNOFF PASS grd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-strips
     - This run
   * - setup SS / hold FF (ps)
     - +67.0 / +5.8
     - +64.1 / +3.8
   * - drop VDD / VSS (%)
     - 1.354 / 1.302
     - 0.583 / 0.549
   * - mutants, all / control
     - 25 / 19
     - 26 / 19
   * - power (mW)
     - 204.8
     - 205.8
   * - wire length (um)
     - 103,230
     - 105,430
   * - die area (um2)
     - 47,515
     - 47,515

The figures are recorded in ``runs/signoff.csv``. The design rule deck ran on
102 of the 507 windows that sign-off draws from. A second draw of 102 windows
(``--only drc --seed 2``) passed too. The draws may overlap, so at most 204
of the windows have been checked.

Release runs (``--release``, record compared) of all three levels followed on
the same layouts and passed:

.. code-block:: text

   SIGNOFF PASS grd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS grd_kernel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
