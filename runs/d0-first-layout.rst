D0: gated memory clocks at 0.892 ns
===================================

Runs: ``make d0-layout`` (6 threads a level, the partitions side by side),
``signoff run`` on grd_slice_d0 and grd_kernel_d0 (``-j 5``, ``--record``)
and on grd_top_d0 (``-j 6``), ``make d0-flat-timing``, ``make
d0-macro-pins`` and ``make c0-macro-pins``, the D0 own checks, and
``signoff run signoff/grd_top_d0.toml --only ir`` on two forms of the top.
The layout is that of commit 03db538 and later (run d0-2); run d0-1 is the
first layout, at commit f7e78b6.

Where C0's power goes
---------------------

C0's power in release-1.1, split by ``flow/power_split.py`` from each run's
``power/instances.tsv``, with each macro's fixed figure of the limits beside
its model's power:

.. list-table::
   :header-rows: 1

   * - Kind
     - grd_slice_c0 (mW)
     - grd_kernel_c0 (mW)
   * - macros, the kit's model (clock pins and leakage)
     - 25.22 (8 banks)
     - 12.57 (queue 6.17, x table 3.18, y/z table 3.22)
   * - macros, fixed figure of the limits
     - 16.96
     - 11.63
   * - logic
     - 1.98
     - 0.95
   * - registers
     - 1.52
     - 1.02
   * - clock buffers and gates
     - 1.08
     - 0.81
   * - total
     - 46.76
     - 26.97

Each macro clock pin draws 3.02 mW of internal power in the model whatever
``ce_in`` is (the register file 6.03 mW for its two pins), and each macro
leaks 0.13 mW. The 36 pins of the top take 108.6 mW of its 217.5 mW. This is
the plan's figure, and it is what D0 gates.

Gating
------

D0 gives every macro clock pin its own clock gate in its wrapper
(``steppings/d0_macro_clock_gates.patch``), enabled by that pin's access.
``make check-d0-gating`` proves, for each wrapper kind with the macro's
model and the clock gate's model, that the D0 wrapper's read data equals
C0's in every cycle and that each macro clock rises only at an edge with
its access or in test mode. Each proof closes by 4-step induction (5 to
53 s); the equality of both arrays and read registers is proved along with
the read data, which closes the induction over the arrays.
``make check-d0-gating-selftest`` enables the 256x32 wrapper's gate with
``ce | we`` in a copy, and the check fails on that kind's pulses alone, with
a counterexample.

The check holds for zero-delay models stepped at half periods, with inputs
that change only while ``clk`` is high. It does not judge timing, glitches
on enables that change while ``clk`` is low (sign-off's clock gating checks
do), or how the wrappers are wired into the partitions (the bench and the
routed-netlist equivalence do).

Clock tree
----------

The tree script holds each gate's clock input off the tree while the tree is
built, as C0 holds the macro pin, and hangs it where C0 hangs the pin's own
buffer. The first layout (d0-1) sized each gate to drive its 25 fF pin
directly (ICGx8DC in SLVT). That gate has 5.9 fF at its clock input, and all
eight of a slice's gates came to one leaf net, 47 fF in all. The registers on
that leaf, the lanes' ``weight_q`` among them, arrived 26 ps after the
slice's median, and flat timing read a crossing skew of 33.7 ps at SS
(``u_kernel/g_xy_tap[2].u_x_tap.weight[7]`` to
``u_slice3/g_lane[2].u_lane.weight_q[7]``), over the 30 ps bar. The flat
timing check printed that skew as OVER but passed; it now fails on it, and
that layout is the bad input that it was seen to fail on.

In d0-2 each gate is an ICGx4 in SLVT (2.2 fF at its clock input, about a
clock buffer's 2.3 fF), fed from the net one stage above the leaf feed, and
it drives the pin through a clock buffer of its own. The lane registers came
back to the slice's median, and the crossing skew fell to 16.6 ps at SS and
11.8 ps at FF. The gates' outputs reach their buffers at 10 to 19 ps of
slew.

.. list-table:: Macro clock pins against the partition's median register, SS (ps)
   :header-rows: 1

   * - Level
     - A0
     - C0
     - D0
   * - grd_slice
     - +15.7 to +23.9
     - +16.5 to +30.5
     - -38.7 to -23.6
   * - grd_kernel
     - -11.2 to -4.1
     - -13.5 to -3.7
     - -10.9 to +4.4

In the slice, the net one stage above the leaf feed is the tree's first
level, so the banks are clocked ahead of the median register there. Setup
and hold at the macro pins, worst of each partition's macros (``make
macro-pins``, ``c0-macro-pins``, ``d0-macro-pins``, on each stepping's
flat-timing parasitics):

.. list-table:: Worst slack at the macro pins (ps)
   :header-rows: 1

   * - Level, figure
     - A0
     - C0
     - D0
   * - grd_slice, setup into the macros at SS
     - +215.9
     - +149.1
     - +161.3
   * - grd_slice, setup from the read data at SS
     - +540.6
     - +472.5
     - +514.0
   * - grd_slice, hold into the macros at FF
     - +29.1
     - +22.9
     - +17.7
   * - grd_slice, hold from the read data at FF
     - +194.8
     - +203.8
     - +161.0
   * - grd_kernel, setup into the macros at SS
     - +317.6
     - +298.9
     - +187.6
   * - grd_kernel, setup from the read data at SS
     - +135.8
     - +181.4
     - +148.3
   * - grd_kernel, hold into the macros at FF
     - +16.9
     - +14.9
     - +19.9
   * - grd_kernel, hold from the read data at FF
     - +173.1
     - +166.6
     - +161.2

Hold at FF at the macro pins is above A0's hold margins at every level
(sign-off's hold slack: slice +2.0, kernel +8.5 ps), and above A0's own
figure at the kernel's macro pins. At the slice's macro pins it is 11.4 ps
below A0's figure there: the worst path is a fill data register behind the
fill lane's clock gate into a bank's write data, where the repair's 5 ps
target leaves what the tree gives.

Enables
-------

The gates' enables meet setup at SS with +202.5 ps in the slice and
+207.7 ps in the kernel, and hold at FF with +116.6 ps or more. The queue's
read enable is the long one, as the plan expected. From the register file's
read clock its read data comes 239.8 ps later (the plan took 218 ps), and
the sequencer's decision brings it to the gate's enable at 668.5 ps,
against 899.3 ps required at the gate's clock input: +230.8 ps.

.. code-block:: text

   143.1 ^ u_queue.u_store.u_rf/rclk (fakeregfile_64x64)
   382.9 v u_queue.u_store.u_rf/rdata_out[63] (fakeregfile_64x64)
   432.4 v _10884_/Y (AND2x2_ASAP7_75t_R)
   485.3 v _10891_/Y (OR5x1_ASAP7_75t_L)
   559.1 v _10892_/Y (AO21x2_ASAP7_75t_R)
   668.5 ^ u_queue.u_store.u_read_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
   899.3   data required time
   230.8   slack (MET)

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - C0 (mW)
     - D0 (mW)
     - Goal (mW)
     - Estimate (mW)
   * - grd_slice
     - 46.76
     - 29.16
     - 32.0
     - 29.3
   * - grd_kernel
     - 26.97
     - 18.38
     - 20.0
     - 18.4
   * - grd_top
     - 217.52
     - 138.27 (4 x 29.16 + 18.38 + 3.25)
     - 152
     - 138.9

The macros' model power fell from 25.22 to 7.73 mW in a slice and from
12.57 to 3.99 mW in the kernel. Each pin now draws its 3.02 mW only in the
cycles with an access: 27.6% for a bank and the x table, 27.5% for each of
the queue's ports and 33.1% for the y/z table, the plan's duty figures. The
fixed figures (16.96 and 11.63 mW) are 58% and 63% of D0's partitions and
stay. The gates add 0.02 mW to each partition. The top's power is each
partition's from its own D0 run (sign-off notes "each grd_slice counts with
the 29.16 mW of its own run") and the top's own 3.25 mW. All power figures
rest on the SRAMs' typical-only views and are estimates.

Top
---

The top carries C0's settings, with one more: a soft blockage 2.16 um high
along the spine's top edge under each slice's span of pins, for global
placement. Global route overflow after repair, same partitions:

.. list-table::
   :header-rows: 1

   * - Top
     - with d0-1's partitions
     - with d0-2's partitions
   * - on-grid stacks, no band
     - 6
     - 8
   * - on-grid stacks, band under the slices' pins (kept)
     - 1
     - 4
   * - stock stacks, band
     - 
     - 3

The band halved the overflow each time but did not reach zero. With d0-2's
partitions the tracks left over lie at x = 168.7 to 179.6 um, y = 7.4 to
12.0 um, on M2 and M4, in the spine under u_slice1's west end; the detailed
router closes them with no marker. The target stays open.

IR on the D0 top, with the partitions' and the top's power as above, and
the same partitions:

.. list-table::
   :header-rows: 1

   * - Top's landing stacks
     - VDD
     - VSS
   * - on-grid (kept, as C0)
     - 0.512% at ``rebuffer3918`` (130.0, 11.6)
     - 0.531% at ``clkbuf_7_1__f_clk`` (128.3, 11.9)
   * - stock (as A0)
     - 0.466% at ``rebuffer3914`` (202.6, 11.6)
     - 0.322% at ``clkbuf_0_clk`` (204.9, 11.9)

On D0 the on-grid stacks raise the drop by 0.05 points on VDD and 0.21 on
VSS. C0's top rose from A0's 0.52 / 0.43% to 0.87 / 0.72%; by D0's split,
about 0.05 / 0.21 points of that come from the stacks and the rest (about
0.30 / 0.08 points) with C0's own tree and power. This is read on D0's top,
whose placement and power differ from C0's, and was not measured on C0
itself. The stock stacks were built in a separate build folder
(``LANDING_VIAS_grd_top=stock``, all else D0's) and are not kept, since D0
carries C0's top settings.

Not judged here: the D0 top's whole sign-off run is in the run table
(d0-2 and release-1.2).
