Smithsonite-GRD integration notes
=================================

Smithsonite-GRD is delivered as one hardened block, ``grd_top``, with the
kernel and the four grid slices inside it as hardened partitions. The chip
carries eight identical engines, each an instance of the same views, and the
engines share no signal. The outline is a rectangle of 383.40 x 123.93 um
(3.09:1, west to east), set from the first synthesis. Smithsonite-GRD plan, section Floorplan, gives the
placement inside it, and Smithsonite-GRD interface gives the behavior at the
ports.

Inside the outline the partitions route up to M6 and the top up to M7. The
chip owns M8 and above, and a third of the M7 tracks (see M7 reservation).

Ports and budgets
-----------------

The budgets are the external delays that the chip may use, at the slow
corner. Every port is timed with a ``BUFx4`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 8 24

   * - Interface
     - Ports
     - Side
     - Clock
     - Budget
   * - samples
     - ``smp_valid``, ``smp_data[63:0]`` in, ``smp_ready`` out
     - west, y = 12 to 145 um
     - ``clk``
     - in 380 ps, out 425 ps
   * - issue strobe
     - ``iss_valid``, ``iss_tag[15:0]`` out
     - west, y = 12 to 145 um
     - ``clk``
     - out 425 ps
   * - tile fill
     - ``fill_tvalid``, ``fill_tdata[127:0]``, ``fill_tlast`` in,
       ``fill_tready`` out
     - north, lane p (bits 32p + 31 to 32p) above slice p at x = 89 + 83p
       to 170 + 83p um, handshake near x = 254 um
     - ``clk``
     - in 470 ps, out 425 ps
   * - results
     - ``res_valid``, ``res_data[63:0]`` out
     - east, y = 0 to 12 um
     - ``clk``
     - out 425 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr[6:0]``, ``reg_wdata[31:0]`` in,
       ``reg_ack``, ``reg_rdata[31:0]`` out
     - west, y = 0 to 12 um
     - ``reg_clk``
     - in 2.0 ns, out 2.0 ns
   * - clocks, resets
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n`` in
     - south (``clk``, ``rst_n``), west (``reg_clk``, ``reg_rst_n``)
     - 
     - resets asynchronous
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[28:0]`` in, ``scan_out[28:0]``
       out
     - south, each partition's bits under it
     - both
     - 40% of the period in shift mode

- ``res_valid`` has no back-pressure. The result neighbor's delay line can
  rely on the constant latency given in Smithsonite-GRD interface, section
  Sample flow and timing.
- The fill lane pins sit directly above the slice that stores them, so a
  lane must not be swapped at the chip level.
- ``scan_en`` and ``test_mode`` must be held low in functional mode. Scan
  chain 4 runs on ``reg_clk`` and the others on ``clk``, each of at most 500
  flops.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Signal
     - Functional mode
     - Requirement
   * - ``clk``
     - 1.06 GHz (943 ps), C0 1.12 GHz (892 ps)
     - 100 MHz in shift mode. Setup uncertainty 28 ps, hold 8 ps.
   * - ``reg_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz in shift mode.
   * - ``rst_n``
     - asserted asynchronously, active low
     - at least 8 ``clk`` cycles
   * - ``reg_rst_n``
     - asserted asynchronously, active low
     - at least 4 ``reg_clk`` cycles

- Both clocks must run during either reset. Each reset is synchronized
  inside the block, so the chip may release it at any time.
- The minimum lengths are those of Smithsonite-GRD interface, section
  Resets, which also gives what each reset clears.
- Either reset may be used alone. A core reset leaves the register port
  working, and a register port reset leaves sample, fill and result traffic
  undisturbed.

Power
-----

The block has one supply and one ground. The static IR-drop limit of 2% per
rail is split in half between the top and the partitions, because their
drops add.

- The top is fed where a chip M8 grid at 24 um pitch would cross its M7
  straps, and its own drop from those points to the partition pins is held
  within 1.0%. We take the M8 lines at y = 24 k um from the block's south
  edge.
- Each partition is fed in its own run at the points where the top's M7
  straps land on its M6 straps, and its drop from there is held within 1.0%.
  The M6 span under each reserved M7 band is therefore charged to the
  partition.
- The chip's M8 grid must reach the block at those points at least as
  densely as assumed, or the top's share no longer holds.
- The SRAMs are taken at 2 mW per 256x32, 4 mW per 64x256 and 3 mW per
  64x64, or 75 mW per engine and 600 mW for the chip's eight. These are
  estimates, because the SRAMs exist only as the kit's abstracts with
  typical-only placeholder models.

M7 reservation
--------------

A third of the M7 tracks over the whole outline belongs to the chip's
FFT-array buses. The top holds M7 routing blockages 8 um wide at a 24 um
pitch, the first from x = 16 to 24 um of the outline, and keeps every top
signal and strap out of them. Over a width of 383.40 um that gives 16 bands,
the last one cut by the east edge.
The block's LEF leaves these bands free of obstruction on M7.

Each engine must be placed with its west edge on the chip's 24 um band grid,
so that its bands line up with the chip's bus tracks, and with its south edge
on the chip's M8 grid, so that the planned feed points exist.

B1 tile overlap and the fill neighbor
-------------------------------------

Stepping B1 releases a tile buffer once the tile's last bank read is
registered in the slices, 6 cycles after the tile-end word is issued in 2D
and 9 in 3D, instead of 14 and 20 in A0. The next tile then issues while the
previous tile's last results are still on their way out.

- At the ports this only moves ``fill_tready`` earlier for the tile that
  goes into the released buffer, and shortens the gap between tiles. Latency
  from issue and the order of results stay as in A0.
- The change waits for the fill neighbor's approval of the early buffer
  release. The neighbor must confirm that it makes no use of the old release
  time, for example by holding a tile until the previous tile's last result
  has been seen.
- The halo flag, the other B1 change, is a sticky ``STATUS`` bit and does
  not affect the chip.

Stepping C0
-----------

Stepping C0 carries B1's function and is laid out anew on every layer, so
that ``clk`` can run at 1.12 GHz (892 ps) instead of 1.06 GHz. In timing,
only the period of ``clk`` changes. The uncertainties, the port budgets of
Ports and budgets, ``reg_clk``, the resets and shift mode are those of A0,
and so are the outline and the sizes of the kernel and the slices.

Each partition's views come with the median clock latency from its clock pin
to its registers, at SS on its extracted parasitics. The top's clock tree adds
it to the arrival at the partition's pin and puts delay buffers in front of
the pin until the partition's registers line up with the top's own. C0's
partitions have trees of their own, so C0's top is balanced with these
latencies:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Latency from the clock pin (median)
     - A0
     - C0
   * - ``grd_kernel``
     - 133.4 ps
     - 129.2 ps
   * - ``grd_slice``
     - 111.9 ps
     - 119.1 ps

In C0 the top's tree puts 14.8 ps (one buffer) in front of the kernel's
clock pin and 29.3 to 43.7 ps (two or three buffers) in front of the slices'.
As in A0, the top's netlist, SPEF and Liberty hold these delays, and the chip
balances ``clk`` as one pin.

C0 drops into A0's place in the chip. Its top takes every signal pin shape of
A0's floorplan one for one, so the outline and each of the 417 signal pins
(edge, position and layer) are A0's. The M7 supply straps keep A0's
positions and widths, and each runs 12 nm further south, where its lowest
via stack now sits on the routing tracks. ``make check-c0-pins`` compares
the hand-off LEF of C0's top with A0's: every signal pin shape must be equal,
and every supply strap must keep its layer and cross-section and cover A0's
length. ``make check-c0-pins-selftest`` expects A0's LEF to pass against
itself, and a copy of C0's LEF with one pin moved along its edge to fail on
that pin alone.

Stepping D0
-----------

Stepping D0 is C0 with each SRAM clock pin behind a clock gate of its own,
enabled only in a cycle in which the pin is used. It carries C0's function,
period, port budgets, outline and pins, and ``make check-d0-pins`` compares
its top's hand-off LEF with A0's as ``make check-c0-pins`` does for C0.
Nothing changes at the pins. What changes for the chip is power and the
partitions' clock pin delays.

The block draws about 138 mW on the locked workload at 892 ps, against
218 mW for C0: each slice 29.2 mW, the kernel 18.4 mW and the top's own logic
3.3 mW. The chip's supply plan may take these figures for D0, with the
feed points of Power unchanged. They rest on the SRAMs' typical-only views
and are estimates.

D0's partitions have trees of their own, and D0's top is balanced with their
latencies:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Latency from the clock pin (median)
     - A0
     - C0
     - D0
   * - ``grd_kernel``
     - 133.4 ps
     - 129.2 ps
     - 122.5 ps
   * - ``grd_slice``
     - 111.9 ps
     - 119.1 ps
     - 135.0 ps

In D0 the top's tree puts one buffer in front of each partition's clock pin:
9.0 ps in front of the kernel's and 11.1 to 12.6 ps in front of the slices'.
The top's netlist, SPEF and Liberty hold these delays, and the chip balances
``clk`` as one pin, as for A0 and C0.

The macros are clocked in shift and capture, as in C0, since each gate's
test enable is ``test_mode``. Scan chains and their lengths are C0's.

Derivative E0
-------------

Derivative E0 is D0 laid out anew in a smaller outline, for a chip that
carries its eight engines in less area. Function, period, port budgets in ns,
``reg_clk``, resets, shift mode, chains and power goals are D0's. What
changes for the chip is the outline, the pin positions, the feed points and
the M7 bands over the new outline, the partitions' clock pin delays, and
power.

- Outline: 349.056 x 117.45 um (40,997 um2, 2.97:1), against D0's 383.40 x
  123.93 um. The kernel is 79.596 x 102.06 um at x = 2.688 um and the slices
  63.99 x 102.06 um at x = 84.288, 150.336, 216.384 and 282.432 um, all on
  the spine at y = 12.672 um. E0 does not drop into D0's slot.
- Pins: every signal pin keeps its name, edge, layer and order along its edge;
  only positions change. The west pins (``smp_``, ``iss_``, ``reg_``) and
  the east pins (``res_``) keep D0's places exactly. On the north edge each
  fill lane stands above its slice and the handshake between slices 1 and 2;
  the south pins spread over the shorter edge:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Pins (edge)
       - D0 span (um)
       - E0 span (um)
     * - ``fill_tdata[31:0]`` (north)
       - 121.308 to 125.340
       - 115.068 to 118.044
     * - ``fill_tdata[63:32]`` (north)
       - 195.228 to 199.260
       - 181.116 to 184.092
     * - ``fill_tdata[95:64]`` (north)
       - 269.148 to 273.180
       - 247.164 to 250.140
     * - ``fill_tdata[127:96]`` (north)
       - 343.068 to 347.100
       - 313.212 to 316.188
     * - ``fill_tvalid``, ``fill_tlast``, ``fill_tready`` (north)
       - 233.148 to 233.340
       - 214.524 to 214.716
     * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode`` (south)
       - 2.076 to 347.100
       - 2.076 to 315.900

  ``make check-e0-pins`` compares the hand-off LEF of E0's top with D0's:
  the same signal pins with their direction and use, edges, layers and order,
  and each lane above its slice. ``make check-e0-pins-selftest`` expects it to
  fail on a copy with two pins swapped.
- Feed points: as in Power, where the chip's M8 lines at y = 6 + 24 k (VDD)
  and 18 + 24 k um (VSS) cross the top's M7 landing straps, now over the
  349.056 um width; ``signoff/grd_top_e0.toml`` lists them. Each slice sees
  the straps at its own offset, so the slice's own run is fed at the landing
  points of the worst position of each rail (u_slice3 for VDD, u_slice0 for
  VSS), and ``make e0-ir-slices`` runs all four.
- M7 reservation: the bands keep their grid from the outline's origin (8 um
  at a 24 um pitch from x = 16 um): 14 bands over 349.056 um, the last from
  328 to 336 um. They fall 3.7, 9.7, 15.6 and 21.6 um from the west edges of
  slices 0 to 3, over some of their banks.
- Clock: the partitions' latencies and the top's buffers in front of their
  pins:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Latency from the clock pin (median)
       - D0
       - E0
     * - ``grd_kernel``
       - 122.5 ps
       - 135.2 ps
     * - ``grd_slice``
       - 135.0 ps
       - 130.9 ps

  E0's top tree puts one buffer (8.2 ps) in front of the kernel's clock pin,
  one (13.4 to 13.5 ps) in front of slices 0 and 2 and two (25.2 ps) in front
  of slices 1 and 3. The chip balances ``clk`` as one pin, as before.
- Power: about 139 mW on the locked workload at 892 ps (D0 138 mW): each
  slice 29.2 mW, the kernel 18.3 mW and the top's own logic the rest. The
  figures rest on the SRAMs' typical-only views and are estimates.

Stepping E1
-----------

E1 is E0 respun in metal. Its outline, pins, feed points, M7 bands, clock pin
delays and power are E0's. For the chip, the registers change, and so does the
timing of ``smp_ready``, ``fill_tready`` and ``CORE`` given in Smithsonite-GRD
interface, section Stepping E1. A source that follows the handshakes needs no
change.

- ``CFG`` bit 1 ``LATE_RELEASE`` (read/write, 0 after the core reset) holds
  each tile buffer until the tile's last result has left the block, as in A0
  (issue gaps of 14 and 20 cycles in place of 6 and 9). It is the fallback
  for a chip whose fill neighbor does not approve the early release: such a
  chip sets the bit once after the core reset, before the first tile. At 0,
  E1 behaves as E0.
- ``STATUS`` bit 2 ``SAT`` reports that one of the top's clamps changed a
  result since it was last cleared. Writing 1 clears it, the core reset
  clears it, the register port reset leaves it. The slices' own clamps (the
  column sum and the y weighting) are not seen.
- ``ID`` reads 0x4752_4402 (0x4752_4401 in A0 to E0), so software can tell
  the steppings apart.
- The kernel's timing views are E1's own, written from the E1 kernel; its
  abstract and its clock latency from the pin (135.2 ps) are E0's. The top's
  views and netlist are E1's; its LEF and GDS outline are E0's.

Software that reads ``STATUS`` must mask bit 2 on E0 (it reads 0 there) and
may test it on E1. The interface's section on E1 gives the exact timing of
each bit.

Derivative F0
-------------

Derivative F0 is E1 with parity-protected tile buffers, laid out anew on every
layer. Period, port budgets in ns, ``reg_clk``, resets, shift mode, chains and
power goals are E1's. What changes for the chip is the outline, the pin
positions, the feed points and M7 bands over the wider outline, the clock pin
delays, the registers, the figure after a core reset, and power.

- Outline: 359.802 x 117.45 um (42,259 um2, 3.06:1), against E0's 349.056 x
  117.45 um. The kernel keeps E0's 79.596 x 102.06 um at x = 2.688 um; the
  slices are 66.69 x 102.06 um at x = 84.288, 153.024, 221.76 and 290.496
  um, all on the spine at y = 12.672 um. F0 does not drop into E0's slot.
- Pins: every signal pin keeps its name, edge, layer and order along its edge
  against E0's abstract; only positions change. The west and east pins keep
  E0's places. The north and south pins spread over the longer edges:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - Pins (edge)
       - E0 span (um)
       - F0 span (um)
     * - ``fill_tdata[31:0]`` (north)
       - 115.068 to 118.044
       - 116.412 to 119.436
     * - ``fill_tdata[63:32]`` (north)
       - 181.116 to 184.092
       - 185.148 to 188.172
     * - ``fill_tdata[95:64]`` (north)
       - 247.164 to 250.140
       - 253.884 to 256.908
     * - ``fill_tdata[127:96]`` (north)
       - 313.212 to 316.188
       - 322.620 to 325.644
     * - ``fill_tvalid``, ``fill_tlast``, ``fill_tready`` (north)
       - 214.524 to 214.716
       - 219.900 to 220.092
     * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode`` (south)
       - 2.076 to 315.900
       - 2.076 to 325.692

  ``make check-f0-pins`` compares the hand-off LEF of F0's top with E0's, and
  ``make check-f0-pins-selftest`` expects it to fail on a copy with two pins
  swapped.
- Feed points: where the chip's M8 lines at y = 6 + 24 k (VDD) and 18 + 24 k
  um (VSS) cross the top's M7 landing straps over the 359.802 um width;
  ``signoff/grd_top_f0.toml`` lists them. The slice's own run is fed at the
  landing points of the worst of its four positions for each rail, and ``make
  f0-ir-slices`` runs all four.
- M7 reservation: the bands keep their grid from the outline's origin (8 um
  at a 24 um pitch from x = 16 um), 15 bands over 359.802 um. They fall 3.7,
  7.0, 10.2 and 13.5 um from the west edges of slices 0 to 3.
- Clock: the median latency from the clock pin is 128.4 ps in the kernel
  (E0 135.2 ps) and 147.5 ps in the slice (E0 130.9 ps). The chip balances
  ``clk`` as one pin, as before.
- Registers: ``STATUS`` bit 3 ``PERR``, ``PERR_INFO`` (0x44) with the tag and
  slices of the first failing result and ``MULTI``, ``PERR_INJECT`` (0x45) for
  a test of the path from software, and ``ID`` 0x4752_4403. Software that
  handles ``PERR`` reads ``PERR_INFO`` and then writes 1 to ``STATUS`` bit 3;
  a failure that meets the clear is reported with its own tag. The data of a
  failing result is delivered unchanged, on time.
- Reset: after every core reset the block zeroes both tile buffers, so
  ``fill_tready`` rises 511 cycles later than in E1 (see Smithsonite-GRD
  interface, section Buffer init after a core reset). A fill source that
  waits for ``fill_tready`` needs no change, and one that times its first
  beat from the reset must allow for the delay.
  Words of the sample stream are taken as in E1 and wait for the first full
  buffer.
- The kernel's memories (the sample queue and the weight tables) are not
  protected, because the kit has no wider variant of either. A bit error
  there is not reported.
- Power: about 144 mW on the locked workload at 892 ps (E0 139 mW): each
  slice 30.6 mW, the kernel 18.2 mW and the top's own logic the rest. The
  figures rest on the SRAMs' typical-only views and are estimates.

Hand-off views
--------------

Every view is delivered for each stepping, A0, B1, C0, D0 and E0, by ``make
handoff`` (or ``make handoff-a0``, ``make handoff-b1``, ``make
handoff-c0``, ``make handoff-d0`` and ``make handoff-e0``) into ``build/handoff/<stepping>/``. The set reads the routed
layouts and the partitions' views as they lie and rebuilds none of them. It
fails if any of its 36 views is missing or empty, and writes ``SHA256SUMS``
over them last.
B1 fails with "B1 kernel not built" until the B1 kernel's database and views
exist, and C0 fails with "C0 not built" until every level's database, GDS
and partition views exist in ``build/c0/``, and D0 and E0 likewise with "D0 not
built" for ``build/d0/`` and "E0 not built" for ``build/e0/``. A GDS that was not merged from
the DEF beside it stops the set as well.

B1 changes the kernel alone. The B1 top is A0's top layout with the B1
kernel's GDS merged in, so its DEF, netlist, LEF, SPEF and SDC are those of
A0. Only its Liberty differs, because it is timed through the B1 kernel's
views. C0's, D0's and E0's views all come from each stepping's own layouts and
partition views. Their Liberty and functional SDC are timed at 892 ps, and
their shift SDC holds the same shift-mode constraints as A0's.

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 48

   * - View
     - Levels
     - Corners, modes
     - How it is made
   * - GDS
     - each level
     - 
     - the level's merged GDS; ``grd_top`` holds both partitions
   * - LEF
     - each level
     - 
     - partitions: their layout views. ``grd_top``: the router's abstract
       of the routed top, which obstructs the whole outline on every layer
       it uses. The 16 reserved bands are then cut out of the M7
       obstruction
   * - Liberty
     - each level
     - SS, TT, FF
     - one corner a session, from the constraints without driving cells and
       the level's own SPEF. The top is timed through the partitions' views
       of the same corner
   * - Netlist
     - each level
     - 
     - the routed netlist, with scan chains and spare cells
   * - SPEF
     - each level
     - SS, TT, FF
     - extraction of the routed layout with the kit's rules
   * - SDC
     - each level
     - func, shift
     - the level's constraints and those of the mode, read on the routed
       layout and written out again
   * - Spare-cell map
     - each level
     - 
     - CSV from the routed DEF, compared with A0's

- The kit has one extraction rules file with a single model, so the three
  SPEF files of a level hold the same extraction. They are named by corner
  so that a flow which reads one file a corner finds them.
- The port budgets are given against the mean clock arrival of the level's
  registers. The written SDC names one register clock pin of the routed
  layout as the reference of each budget, so it holds only standard
  commands. That pin is named as in the level's own netlist, and a chip that
  times the engine flat must add the instance's path to it.
- The timing models leave out the path exceptions that have ``-to`` or
  ``-through``, so they are pessimistic across the ``reg_clk`` and ``clk``
  crossing.

Spare-cell map
~~~~~~~~~~~~~~

The map has one row for each spare cell, the tie cells included.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``instance``, ``set``, ``role``
     - name ``spare_<set>_<role>``, as placed in sets of ten
   * - ``master``
     - cell type
   * - ``x_um``, ``y_um``
     - lower-left corner of the placed cell
   * - ``window``, ``window_box_um``
     - partitions: window ``c<column>r<row>`` of a 40 um grid that starts at
       the core's lower-left corner. ``grd_top``: 40 um segment
       ``s<index>`` of the spine from its west end
   * - ``used``, ``nets``
     - ``yes`` where a pin that A0 tied to ``spare_<set>_low`` or left open
       is wired to another net, and those nets. A tie cell is used where its
       net reaches a cell outside its own set
   * - ``change``
     - E1 only: the change of E1's ECO plan that wired the spare, empty for a
       free one. The map is not written where a used spare has no change or a
       free one has

Every spare of A0 must keep its type and place in B1, or the map is not
written. C0 and D0 place spares of their own, so each map is taken against its own
DEF and shows every spare unused. In the current databases the slice has 320
spare cells in 32 sets, the kernel 370 in 37 and the top 190 in 19, in every
stepping. B1 uses 33 of the kernel's (13 NAND2, 8 NOR2, 10 INV, one AO22 and
one flop) and none of the others.

Base layer XOR
~~~~~~~~~~~~~~

``make check-xor-<level>`` compares a level's A0 and B1 GDS after
flattening. Every layer that the kit's layer table puts below V1 is
compared: well, fin, gate, gate cut, active, both selects, LIG, LISD, V0,
M1, the SDT and threshold layers, the SRAM markers and the cell boundaries,
with the pin texts on those layers. The merge writes the DEF's placement
blockages on 31/0, which the table leaves unnamed, and they are compared as
well. M2 to M9 and V1 to V9 may change in a metal-only stepping, and the die
area and text layers carry no mask. Any other layer in either file stops the
check, as do a missing file and an empty fin, gate, active, LISD, V0 or M1
layer.

The slice is the same in both steppings and is compared all the same. On
the current databases all three levels passed with every XOR empty. The B1
kernel has 31 more M1 shapes than A0 (93 when the top is flattened). They
are the bottom enclosures of the router's new V1 access points, and all lie
within A0's M1, so the M1 mask is unchanged.

``make check-xor-selftest`` moves one ``NAND2x1`` of the slice by 0.5 um in
a copy of its GDS and expects the check to fail, and expects it not to run on
a missing file:

.. code-block:: text

   moved one NAND2x1_ASAP7_75t_R of grd_slice from (35.694, 35.640) by 0.5 um in x
   base XOR FAILED on 16 layers: well drawing, well pin, fin drawing, P_SUB pin, Gate drawing, GCut drawing, Active drawing, Nselect drawing, Pselect drawing, LIG drawing, LISD drawing, V0 drawing, M1 drawing, M1 pin, SDT drawing, BOUNDARY drawing
   base XOR: cannot run: build/checks/base_xor/absent.gds is missing
   base XOR self-test passed

What integration must do
~~~~~~~~~~~~~~~~~~~~~~~~

- Land the chip's M8 grid on the top's M7 straps at the feed points of
  Power, at least as densely as assumed there.
- Route the FFT-array buses in the reserved M7 bands only, with each engine
  on the 24 um band grid (see M7 reservation). The top's LEF leaves the
  bands open and obstructs the rest of M7.
- Take B1 only once the fill neighbor has approved the early buffer release
  (see B1 tile overlap and the fill neighbor). Until then A0's views stand.
- Take C0 only on the same approval, because it carries B1's function, and
  only with ``make check-c0-pins`` passing on the delivered LEF (see
  Stepping C0).
- Take D0 on the same terms as C0, with ``make check-d0-pins`` passing on
  its delivered LEF (see Stepping D0).
- Take E0 on D0's terms in a slot of its own outline, with ``make
  check-e0-pins`` passing on its delivered LEF, the chip's M8 grid on its own
  feed points and its west edge on the 24 um band grid (see Derivative E0).
- Take E1 in E0's slot, on E0's terms for the pins and the grid; set
  ``CFG.LATE_RELEASE`` where the fill neighbor has not approved early
  release (see Stepping E1).
- Leave the partitions' clock pins alone. Each has delay buffers in front of
  it in the top's netlist, set by the top's clock tree so that partition and
  top registers line up within the 30 ps crossing skew. Flat timing must read
  the top's netlist with its SPEF, and the top's Liberty already holds the
  resulting latency, so the chip's tree balances ``clk`` as one pin.
