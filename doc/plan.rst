Smithsonite-GRD plan
====================

Smithsonite-GRD interpolates one complex value for every non-Cartesian
k-space or visibility sample from a 4 x 4 (2D) or 4 x 4 x 4 (3D)
neighborhood of an oversampled grid tile, with separable Kaiser-Bessel
weights. It is built in ASAP7 for a core clock of 1.06 GHz (943 ps), and the
chip carries eight copies. What the ports and registers do is given in
Smithsonite-GRD interface. This plan gives the structure that implements it,
its timing, clocking and floorplan, and the sizes that follow from them.

We split the work between three levels:

- The kernel (one hardened partition) queues the samples, splits the
  coordinates, evaluates the per-axis weights from two tables and sequences
  the tiles. For every issue it sends the slices an address command and, two
  cycles later, a weight command.
- Four identical grid slices (hardened partitions) hold the tile. Slice s
  holds the rows with y mod 4 = s. It reads one word from each of its four
  banks, multiplies each by its x weight, sums the column and applies its
  y weight.
- The top fills the tile buffers from the stream port, adds the four partial
  sums, applies the z weight and accumulates the planes in 3D, and runs the
  register port and its crossing.

The kernel issues one 2D sample or one 3D plane per cycle. Nothing stalls
after issue, and every result leaves the block a fixed number of cycles after
its queue read.

Levels and units
----------------

========  ==============================  ==========  ==========================================  ============
Level     Module (instances)              Cells       Units                                       Macros
========  ==============================  ==========  ==========================================  ============
Top       ``grd_top``                     4,500 own   fill port and fill controller, pair and
                                                      slice sums, z weighting, plane
                                                      accumulation, result port, register port
                                                      and crossing, reset synchronizers
Kernel    ``grd_kernel`` (``u_kernel``)   10,000      sample queue, coordinate split, x and       1 x 64x64,
                                                      y/z weight tables, quadratic evaluation,    2 x 64x256
                                                      address and weight commands, tile
                                                      sequencer, core registers
Slice     ``grd_slice`` (``u_slice0`` to  9,500       fill write path, eight grid banks, bank     8 x 256x32
          ``u_slice3``)                   each        read, four column lanes, column sum,
                                                      y weighting
========  ==============================  ==========  ==========================================  ============

The cell counts are the planned sizes as corrected after the first
synthesis, which gave 9,014 cells for the slice, 9,306 for the kernel and
4,251 for the top's own logic, 39 to 47% of the specification's estimates of
23,000, 21,000 and 9,000 with four column lanes. At placement the slice
holds 10,800 instances, the kernel 11,100 and the top's own logic 6,300, taps,
spares and repair buffers included, so about 60,000 instances are placed in
all (about 28,000 unique) with 35 SRAMs, against the specification's estimate
of 122,000 cells. The SRAMs are the
kit's ``fakeregfile_64x64`` (sample queue), ``fakeram7_64x256`` (one row per
fraction bin, holding the coefficients of all four taps) and
``fakeram7_256x32`` (grid banks). SRAMs, clock gates and synchronizers are
used only through their wrappers (``grd_rf_64x64``, ``grd_sram_64x256``,
``grd_sram_256x32``, ``grd_clock_gate``, ``grd_sync``, ``grd_reset_sync``).
The slices take no parameter override, and everything that differs between
them arrives on their ports. The number of column lanes is ``COL_LANES`` in
``grd_pkg`` and is 4 (see Main sizes and margins).

Tile storage
~~~~~~~~~~~~

- Bank b of a slice holds the points with x mod 4 = b. Each bank exists
  twice, once in buffer 0 and once in buffer 1, so a slice has eight banks.
- The word address in a bank is {y >> 2, x >> 2} in 2D (4 + 4 bits) and
  {z, y >> 2, x >> 2} in 3D (4 + 2 + 2 bits).
- A window spans four consecutive x and four consecutive y, so it reads each
  bank of each slice exactly once per plane.
- The kernel sends the x weights already in bank order. Bank b gets the
  weight of tap (b - wx) mod 4, and slice s gets the y weight of tap
  (s - wy) mod 4, with wx and wy the window starts. No slice rotates data.

Pipeline
--------

Cycle 0 is the cycle in which the sequencer drives the queue read. A signal
"in cycle N" is the output of a flop loaded at the edge that starts cycle N.
The table follows a 2D sample. In 3D, plane p of a sample issues in cycle p
and runs p cycles behind plane 0 up to the slice sum.

=========  ==================================================================  ======
Cycle      Stage                                                               Level
=========  ==================================================================  ======
0          queue read (issue)                                                  kernel
1          coordinate split, table row addresses, window starts, out-of-tile   kernel
           flags
2          table data, ``iss_valid`` and ``iss_tag`` on the kernel ports       kernel
3          address command on the kernel ports, quadratic evaluation starts    kernel
4          address command in the slice input flops, bank word addresses       slice
           applied to the buffer that the command selects
5          bank read data, weight command on the kernel ports (evaluated,      slice,
           out-of-tile taps zeroed, rotated to bank order)                     kernel
6          read data registered after the buffer select, weights in the slice  slice
           input flops
7, 8       lane multiplies                                                     slice
9          column sum                                                          slice
10, 11     y weight multiply, ``psum_`` on the slice ports in cycle 11,        slice,
           ``tag_`` (2D) and ``zw_`` (3D) on the kernel ports in cycle 11      kernel
12         pair sums of slices 0 + 1 and 2 + 3, ``tag_`` and ``zw_`` retimed   top
           in the middle of the spine
13         slice sum, ``tag_`` and ``zw_`` retimed at the east end             top
14         2D result register                                                  top
14, 15     3D: z weight multiply of plane p in cycles 14 + p and 15 + p        top
16 to 19   3D: plane accumulation, plane p added in cycle 16 + p               top
20         3D result register                                                  top
=========  ==================================================================  ======

The constant latencies, counted from the queue read, are:

=============================  ====  ====
Event                          2D    3D
=============================  ====  ====
``iss_valid`` and ``iss_tag``  2     2
``res_valid``                  14    20
Limit                          16    21
Reserve                        2     1
=============================  ====  ====

- ``iss_valid`` and ``iss_tag`` leave kernel flops together two cycles after
  the queue read, once per sample and never for a no-sample word. The
  testbench reports latency as the cycles from ``iss_valid`` to ``res_valid``
  plus these two cycles.
- The address command leads the weight command by two cycles, so that read
  data and weights meet in the slice's registers in cycle 6.
- In 3D the x and y weights and the x and y address fields stay the same for
  the four planes, and the y/z table is read twice per sample (y bin, then z
  bin one cycle later). The tag word leaves the kernel in cycle 17 and the
  z word of plane p in cycle 11 + p.
- The mode travels with every word (``cmd_mode``, ``tag_mode``, and
  ``zw_valid``, which is raised only in 3D) and is never a level signal.
  Under the B1 tile overlap a 2D tile can issue while the last 3D sample is
  still in the z stage.

Partition interfaces
--------------------

Every partition output comes straight from a flop, and every partition input
goes to a flop through at most a buffer or one gate level. A crossing takes
one full cycle, so a bundle on the ports in cycle N is in the receiving flops
in cycle N + 1. The cycle column gives the cycle in which a bundle is on the
ports for a 2D sample. In 3D the bundles of plane p come p cycles later.
The test ports are described under Scan and spares.

Kernel
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 10 40

   * - Port
     - Dir
     - Edge
     - Cycle
     - Contents
   * - ``clk``
     - in
     - south
     -
     - core clock
   * - ``rst_n``
     - in
     - south
     -
     - synchronous core reset from the top's pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - south
     -
     - test controls
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     -
     - eight scan chains
   * - ``smp_valid``, ``smp_data[63:0]``
     - in
     - west
     -
     - sample word offered
   * - ``smp_ready``
     - out
     - west
     -
     - queue has room, low during reset
   * - ``iss_valid``, ``iss_tag[15:0]``
     - out
     - west
     - 2
     - issue strobe and tag field
   * - ``cmd_valid``, ``cmd_buf``, ``cmd_mode``, ``cmd_xstart[5:0]``,
       ``cmd_zplane[3:0]``
     - out
     - south
     - 3
     - address command shared by all slices: valid, buffer, mode (1 for 3D),
       window start wx modulo 64, z index of the plane modulo 16
   * - ``cmd_row0[3:0]`` to ``cmd_row3[3:0]``
     - out
     - south
     - 3
     - y index of slice s's tap, shifted right by 2
   * - ``cmd_wx[63:0]``
     - out
     - south
     - 5
     - x weights in bank order (bank b in bits 16b + 15 to 16b), shared
   * - ``cmd_wy0[15:0]`` to ``cmd_wy3[15:0]``
     - out
     - south
     - 5
     - y weight of slice s
   * - ``zw_valid``, ``zw_first``, ``zw_weight[15:0]``
     - out
     - south
     - 11 + p
     - z weight of plane p (zero if out of tile), first plane flagged, 3D only
   * - ``tag_valid``, ``tag_mode``, ``tag_data[15:0]``
     - out
     - south
     - 11 or 17
     - tag field and mode of the result, once per sample (2D in 11, 3D in 17)
   * - ``tile_full``, ``tile_full_buf``, ``tile_len_error``
     - in
     - south
     - pulse
     - buffer filled, which buffer, fill length error
   * - ``tile_release``, ``tile_release_buf``
     - out
     - south
     - pulse
     - buffer released to the fill controller
   * - ``csr_req``, ``csr_we``, ``csr_addr[5:0]``, ``csr_wdata[31:0]``
     - in
     - south
     - handshake
     - core register request, held stable until acknowledged
   * - ``csr_ack``, ``csr_rdata[31:0]``
     - out
     - south
     - handshake
     - one-cycle acknowledge with read data

The top sends every slice the shared address and weight fields, and slice s
gets ``cmd_row<s>`` on its ``cmd_row`` and ``cmd_wy<s>`` on its ``cmd_wy``.

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 10 40

   * - Port
     - Dir
     - Edge
     - Cycle
     - Contents
   * - ``clk``
     - in
     - south
     -
     - core clock
   * - ``rst_n``
     - in
     - south
     -
     - synchronous core reset from the top's pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - south
     -
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     -
     - four scan chains
   * - ``fill_data[31:0]``
     - in
     - north
     - f
     - lane s of the fill beat taken in cycle f
   * - ``fill_we``, ``fill_buf``, ``fill_bank[1:0]``, ``fill_addr[7:0]``
     - in
     - south
     - f + 1
     - write enable, buffer, bank and word address of that beat
   * - ``cmd_valid``, ``cmd_buf``, ``cmd_mode``, ``cmd_xstart[5:0]``,
       ``cmd_zplane[3:0]``
     - in
     - south
     - 3
     - shared address command
   * - ``cmd_row[3:0]``
     - in
     - south
     - 3
     - this slice's row
   * - ``cmd_wx[63:0]``
     - in
     - south
     - 5
     - x weights in bank order
   * - ``cmd_wy[15:0]``
     - in
     - south
     - 5
     - this slice's y weight
   * - ``psum_valid``, ``psum_i[23:0]``, ``psum_q[23:0]``
     - out
     - south
     - 11 + p
     - partial sum of the slice

Inside the slice:

- Bank b is read at x index xb = ``cmd_xstart`` + ((b - ``cmd_xstart[1:0]``)
  mod 4), a 6-bit sum modulo 64. The word is {``cmd_row``, xb[5:2]} in 2D and
  {``cmd_zplane``, ``cmd_row[1:0]``, xb[3:2]} in 3D.
- Lane b multiplies the I and Q of bank b by ``cmd_wx[16b+15:16b]``. The
  column sum is sat24(rnd(sum, 8)) and the partial sum sat24(rnd(col x wy,
  15)), as in Smithsonite-GRD interface, section Arithmetic.
- ``fill_data`` comes from the top's ``fill_tdata`` lane through the port
  buffer only. The slice registers it and writes it one cycle later with the
  control, which comes from top flops. For beat k of a tile
  ``fill_bank`` = k[1:0] and ``fill_addr`` = k[9:2] in both modes.
- The fill writes only a free buffer and the sequencer reads only a full one,
  so the two buffers' SRAMs are never driven by both.

Tile handshake
~~~~~~~~~~~~~~

The fill controller in the top and the sequencer in the kernel share the two
buffers through five one-cycle pulses.

- After reset both buffers are free. The fill controller fills buffer 0
  first and then alternates, and the sequencer computes them in the same
  order.
- The fill controller writes a buffer only while it is free. A tile closes on
  the beat with ``fill_tlast`` or on beat 1,023, whichever comes first. After
  beat 1,023 without ``fill_tlast`` the beats are accepted and dropped up to
  and including the beat with ``fill_tlast``.
- ``tile_full`` with ``tile_full_buf`` pulses once the tile's last SRAM write
  is done. The kernel then marks the buffer full and captures ``CFG.MODE``
  for it.
- ``tile_len_error`` pulses for an early ``fill_tlast`` and for the first
  dropped beat, and the kernel sets ``STATUS.FILL_LEN_ERR``.
- ``tile_release`` with ``tile_release_buf`` pulses when the sequencer gives
  a buffer back, and the fill controller marks it free. With T the queue read
  of the tile-end word, A0 releases in cycle T + 14 in 2D and T + 20 in 3D,
  when the tile's last result has left the block. The sequencer then moves to
  the other buffer once it is full.

Core register access
~~~~~~~~~~~~~~~~~~~~

The register port's ``reg_clk`` side answers ``ID`` and ``CORE`` itself and
passes addresses 0x40 to 0x7F to its core half, which drives the ``csr_``
bundle to the kernel in the ``clk`` domain.

- The top raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
  and holds all four until it sees ``csr_ack``. It drops ``csr_req`` in the
  next cycle and keeps it low for at least one cycle.
- The kernel acts on a rising edge of ``csr_req``. It keeps the previous
  value in a flop that the core reset clears, so a request held across a core
  reset is performed after the release.
- ``csr_ack`` is a one-cycle pulse, and ``csr_rdata`` is valid with it.
- A table write copies the staged row into the table in a cycle in which the
  sequencer holds back one issue.

Clocks, resets and modes
------------------------

============  ==========  ======  ============================================================
Clock         Frequency   Pin     Reaches
============  ==========  ======  ============================================================
``clk``       1.06 GHz    south   every flop of the kernel and the slices, and the top except
                                  the register port's own logic
``reg_clk``   200 MHz     west    the register port's ``reg_clk`` side only, asynchronous to
                                  ``clk``
============  ==========  ======  ============================================================

- Each partition builds its own ``clk`` tree from its clock pin. The top's
  tree drives the partitions' clock pins and the top's flops, and is balanced
  to each partition's insertion delay from its timing view, so that the skew
  at every crossing stays under 30 ps.
- The ``reg_clk`` tree stays in the west end of the spine.
- A register request crosses to ``clk`` through a ``grd_sync`` on the
  request and returns through one on the acknowledge. Address, write data and
  read data are held stable by the handshake while they are sampled.

Resets
~~~~~~

- The top holds three ``grd_reset_sync`` instances: ``rst_n`` into ``clk``,
  ``reg_rst_n`` into ``reg_clk``, and ``reg_rst_n`` into ``clk`` for the
  crossing's core half. Each asserts asynchronously and releases in step with
  its clock. Their flops are the only flops with an asynchronous reset.
- A synchronizer's output drives exactly one flop, which asserts and releases
  the synchronous reset of its domain on a clock edge. Driven straight from
  the synchronizer, an assertion just before an edge could clear some flops
  of a request on that edge and the rest on the next. ``reg_ack`` is masked
  by the register port's synchronizer as well, so that it falls at once.
- All core logic uses synchronous reset, because no ASAP7 scan flop has an
  asynchronous reset.
- The core reset pipeline has the same depth everywhere. The synchronizer
  drives one top flop, which drives the ``rst_n`` port of every partition.
  Each partition registers ``rst_n`` once at its input and resets its logic
  from that flop. The top's own core logic is reset from a second top flop
  fed from the first. Every core flop therefore leaves reset in the same
  cycle, two cycles after the synchronizer releases.
- ``smp_ready`` and ``fill_tready`` are low while the core is in reset, so
  no beat or sample is taken before the slices and the kernel are out of it.
  From E1 on they are also low in the cycle that ends with the core's first
  reset edge: the queue's ready flop clears from the kernel's ``rst_n`` and
  the fill controller from the AND of the top's two reset flops, a cycle
  ahead of the logic behind them, and both leave reset with that logic.
- From E1 on, ``CORE``'s synchronizer on ``reg_clk`` has no reset, so a
  register port reset leaves it following the core.
- The crossing's core half (request capture, acknowledge, read data hold) is
  reset by ``reg_rst_n`` synchronized into ``clk`` and never by ``rst_n``. A
  core reset alone therefore leaves a register access in flight intact, and
  the request waits until the kernel is out of reset.
- The minimum reset lengths (8 ``clk`` cycles for ``rst_n``, 4 ``reg_clk``
  cycles for ``reg_rst_n``) are set in Smithsonite-GRD interface, section
  Resets. They cover the synchronizer, the reset pipeline, an open clock
  gate's latch and, for ``reg_rst_n``, the crossing's handshake.

Modes
~~~~~

=======  ===========  =============  ======================================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ======================================
func     0            0              ``clk`` 1.06 GHz, ``reg_clk`` 200 MHz
shift    1            1              both at 100 MHz
=======  ===========  =============  ======================================

In shift mode every clock gate is open and every SRAM enable is held off.

Clock gating
~~~~~~~~~~~~

- The gates are ``grd_clock_gate`` instances on the kit's ``ICGx1`` cell,
  placed in the RTL of the level that owns the gated flops.
- They gate the idle column lanes of a slice (following the command valid
  pipeline), the top's 3D-only z path (following the ``zw_valid`` pipeline,
  never a mode level) and the register banks.
- Every enable ORs in its domain's reset (en | ~rst), so that the
  synchronous reset reaches gated flops, and ``test_mode`` drives the gate's
  test enable.
- The kit's flow settings mark ``ICG*`` and ``SDF*`` as don't-use. We lift
  that for the clock gates and scan flops, which are used on purpose.

Floorplan
---------

The block is a row of about 3:1 through which data flows west to east.
Samples enter the kernel at the west, the commands run east along a spine
channel under the slices, and the partial sums return along the spine to the
result port at the east. The tile lanes enter each slice directly from the
north edge.

.. code-block:: text

                north: fill lane s above slice s, fill handshake above the 1-2 gap
   y 122  +--------+ +---------+ +---------+ +---------+ +---------+
          | KERNEL | | SLICE 0 | | SLICE 1 | | SLICE 2 | | SLICE 3 |
   west   | queue  | |  banks  | |  banks  | |  banks  | |  banks  |   east
   smp_   | tables | |  lanes  | |  lanes  | |  lanes  | |  lanes  |   res_
   iss_   +--------+ +---------+ +---------+ +---------+ +---------+
   y 13   | reg port     pair 0+1      fill ctrl     pair 2+3   sums, z, result |
   y 0    +---------------------------- spine ------------------------------+
          x 3      85 87     159 161     233 235     307 309     381
                      south: clk, rst_n, test_mode, scan_en, scan bits

================  ==============  ==============
Region            x (um)          y (um)
================  ==============  ==============
Outline           0 to 383.4      0 to 123.9
Spine             0 to 383.4      0 to 12.7
Kernel            2.7 to 85.0     12.7 to 121.2
Slice s           87.2 + 73.9 s,  12.7 to 121.2
                  71.8 wide
================  ==============  ==============

The outlines are set from the first synthesis and the SRAM abstracts (see
Main sizes and margins). They are estimates until the SRAMs have views of
their own.

- A 2 um strip of top area lies between neighboring partitions, and the
  fill handshake nets run down the strip between slices 1 and 2.
- The spine is the top's only other logic area. From west to east it holds
  the register port, its crossing and the reset synchronizers, the pair sum
  of slices 0 and 1 under slice 1's pins, the fill controller and the middle
  retiming flops of the tag and z words under the gap between slices 1 and 2,
  the pair sum of slices 2 and 3 under slice 3's pins, and at the east end
  the slice sum, z weighting, plane accumulation and result register.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Interface
     - Top port side
     - Partition pins
   * - samples, issue strobe
     - west, facing the kernel
     - kernel west edge, M4 and M6
   * - register port
     - west, within the spine
     -
   * - tile fill lanes
     - north, lane s above slice s
     - slice north edge, M5
   * - tile fill handshake
     - north, above the gap between slices 1 and 2
     -
   * - commands, partial sums, z and tag words, tile handshake, core registers,
       fill control
     -
     - south edge, M5
   * - results
     - east, within the spine
     -
   * - clocks, resets, test
     - south (``reg_clk`` and ``reg_rst_n`` west), scan bits under their
       partition
     - south edge, M5

The kernel's command, z and tag pins gather at the east end of its south
edge, and its ``csr_`` pins at the west end. A slice's command pins sit in
the middle of its south edge.

Macros and channels
~~~~~~~~~~~~~~~~~~~

Macros are placed by script from the data flow, on the manufacturing grid,
and flush with a partition edge where they touch one. The SRAM pins lie on
the west edge of each abstract on M4, so a macro turned MY has them on the
east.

- In a slice the eight banks fill the north part in two rows, buffer 0 above
  buffer 1. Each row holds two facing pairs (MY on the left, R0 on the
  right), so that one 5 um pin channel serves two banks. One pair sits at the
  west side of the slice and one at the east, and the fill data registers sit
  between them under the north lane pins. The lanes, the column sum and the
  y multiply fill the south part next to the south pins.
- In the kernel the two tables stand one above the other along the west
  edge, turned MY so that their pins face east across a 15 um channel to the
  weight evaluators. The queue sits below them near the west sample pins,
  also turned MY. The command outputs gather at the south-east corner.
- Every 256x32 and 64x64 pin edge gets about 5 um of channel. A 64x256 pin
  edge gets about 15 um, because its 256 read and 256 write pins sit on
  consecutive M4 tracks and each must turn onto its own vertical track.
- Rows too short for the kit's tap distance beside a macro get no tap cells.

Layers
~~~~~~

- The partitions route up to M6, with supply pins on M6. The top routes up to
  M7.
- M7 runs north-south, so over the partitions the top can only cross
  north-south. It carries power there, and the three fill handshake nets
  run from the middle of the north edge down to the fill controller, in the
  gap between slices 1 and 2 or on M7 above it.
- All east-west top wiring runs in the spine on M4 and M6, and M2 serves the
  spine's own cells.
- The chip reserves a third of the M7 tracks over the whole outline for its
  FFT-array buses. The top carries M7 routing blockages 8 um wide at a 24 um
  pitch, the first from x = 16 to 24 um, and no top signal or strap enters
  them.

Power grid
----------

- Each partition has M1 and M2 rails and M5 and M6 straps, and its supply
  pins are its M6 straps. The slice's straps are dense over the banks (see
  Main sizes and margins).
- The top has M7 straps over the whole outline outside the reserved bands,
  joined to the partitions' M6 straps where they cross, and its own rails and
  straps in the spine and gaps. Under a band the spine's rails are fed only
  from its edges, so a VDD and a VSS strap beside each edge reach down to the
  rails, and the clock tree's buffers are kept out of the bands.
- The static IR-drop limit of 2% per rail is split between the levels,
  because their drops add. Each partition gets 1.0%, measured in its own run
  fed only at the points where the top's M7 straps land on its M6 straps, so
  that the M6 span under each reserved band is charged to the partition. The
  top gets 1.0%, from its feed points to the partition pins, fed where a chip
  M8 grid at 24 um pitch would cross its M7 straps.

Scan and spares
---------------

Flops are swapped to scan flops after the floorplan and stitched by location
after a first global placement. Every chain stays within one level and one
clock and holds at most 500 flops. Spare flops are on the chains. The first
stages of synchronizers and the reset synchronizers' flops are not. A scan
shift simulation flushes every chain.

.. list-table::
   :header-rows: 1

   * - Scan bits
     - Level
     - Clock
     - Chains
     - Flops at most
   * - 3:0
     - top
     - clk
     - 4
     - 2,000
   * - 4
     - top
     - reg_clk
     - 1
     - 500
   * - 12:5
     - kernel
     - clk
     - 8
     - 4,000
   * - 16:13, 20:17, 24:21, 28:25
     - slices 0 to 3
     - clk
     - 4 each
     - 2,000 each

In the RTL ``scan_out`` is tied to zero and ``scan_in`` and ``scan_en`` are
unread, because the chains are made after placement. ``test_mode`` goes to
the clock gates and the SRAM wrappers only.

Spares:

- Spares take at least 2% of the cell area of each partition and of the top.
- They are NAND2, NOR2, INV and MUX2 cells and a clocked, scan-stitched flop,
  at least one of each in every macro-free 40 x 40 um window. ASAP7 has no
  MUX2, so the spare multiplexer is an ``AO22x1`` with its own ``INVx1`` for
  the select. The gates use the x1 drives, because the kit keeps its
  ``xp`` cells don't-use.
- The kernel gets an extra cluster next to the sequencer, the coordinate
  split and the status registers, where both B1 changes land.
- The spine is too narrow for a 40 um window, so the top's spares are spread
  along it at most 40 um apart.

Metal-only respin
-----------------

Stepping A0 is the plain RTL. Stepping B1 carries two changes made by
rewiring spare cells only. Both steppings are delivered.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Change
     - A0
     - B1
   * - Tile overlap
     - a buffer is released, and the next tile issues, once the previous tile's
       last result has left the block (T + 14 in 2D, T + 20 in 3D)
     - the buffer is released, and the next tile issues, once the tile's last
       bank read is registered in the slices (T + 6 in 2D, T + 9 in 3D)
   * - Halo flag
     - ``STATUS`` bit 1 is reserved and tied to zero
     - ``STATUS`` bit 1 is a sticky flag, set when an issued sample's window
       leaves its tile on any axis, cleared by writing 1

- The tile overlap sits on the sequencer's tight path. It waits for the fill
  neighbor's approval of the early buffer release.
- In A0 a tap outside the tile already gets weight zero, so the coordinate
  split flags every axis whose window leaves the tile. The flags are
  registered in cycle 2 beside ``iss_valid`` and the sample's mode. The z
  flags are set for 2D samples too (z = 0 starts the window at -1), so B1
  takes them only with the 3D mode, and takes any flag only with
  ``iss_valid``, which no-sample words never raise. It ORs the result into a
  spare flop and reuses the clear decode of the other sticky bits of
  ``STATUS``, which takes a handful of gates.
- Each change may use at most 30 gates and three flops. Layers up to M1,
  placement and the clock tree stay frozen, and an XOR of those base layers
  between A0 and B1 must be empty.
- Each change is an RTL patch in ``eco/`` applied to a copy, a script on the
  A0 routed database, an equivalence proof of the B1 netlist against the
  patched RTL, and a sign-off run of its own with the same limits and a
  ``[frozen]`` table.

How B1 is built
~~~~~~~~~~~~~~~

- The ECO reads A0's routed kernel as it lies. It finds the nets of the
  changed logic in the routed netlist by their function, maps the new logic
  onto the spare gates' functions, and gives each gate the nearest free
  spare of its kind. The rewired nets lose their wires and are routed again
  incrementally; nothing else is touched.
- Only the kernel changes. The halo flag takes one spare flop, which keeps
  its place on its scan chain, and the tile overlap takes gates alone.
- The B1 top is A0's top layout, merged with the B1 kernel's GDS and timed
  through the B1 kernel's views. Its sign-off configuration freezes nothing,
  because its layout is A0's own, and an own check finds its DEF and netlist
  identical to A0's.
- The spares that a change takes are counted by the registers that they
  feed, so the two changes are counted apart.

Stepping C0
-----------

C0 is the 1.12 GHz grade (892 ps). It carries B1's function, with B1's RTL
and no change of its own, and is laid out anew at every level with A0's
floorplan. The partitions are sized from A0's netlists, so the outlines are
A0's, and the top takes every pin of A0's top floorplan one for one. Only the
period changes in the constraints. The uncertainties, the derates and every
port budget stay in ns as they are, ``reg_clk`` stays at 200 MHz and shift
at 100 MHz.

The 51 ps taken from the period come out of the crossing's spare time, which
is split evenly between the two partitions:

=====================================  ======  ======
Part                                   A0 ps   C0 ps
=====================================  ======  ======
period                                 943     892
fixed parts of a crossing (Crossings)  518     518
spare time, each side                  212.5   187
partition input budget                 622     597
partition output budget                602     577
=====================================  ======  ======

The sample and issue ports of the kernel (440 and 485 ps) and the slice's
fill lane (580 ps) carry the top's port budgets and do not follow the period.
Inside a level, every register to register path has 892 ps less the 28 ps
uncertainty and 5% OCV. A0's margins at 943 ps (+30 ps in the kernel's x taps,
+44 ps in the slices' column adders, +24 ps flat) were each under the 51 ps
that C0 takes, so C0 is synthesized at its own period rather than at A0's.
The first C0 layout met every level in the router's timing before detailed
routing, and its decisions are recorded in the run records (c0-first-layout,
c0-top-landing).

Hold stays at A0's margins or above, since the hold repair's targets and the
minimum input delays are A0's.

Stepping D0
-----------

D0 is C0 with its memory clocks gated, for power on the 1.12 GHz grade. It
carries C0's function, period, outlines, pins, port budgets and limits, and
adds power goals on the locked workload: a slice at most 32.0 mW, the kernel
at most 20.0 mW, the top at most 152 mW.

Nearly all of a partition's power is in its macros. Each macro costs a fixed
figure of the limits (2.12, 4.23 and 3.17 mW for the 256x32, 64x256 and
64x64 memories) that gating cannot reduce, and the kit's model charges
1.345 pJ on every edge at each of its clock pins, whatever ``ce_in`` is:
3.016 mW a pin at 1.12 GHz, 36 pins, 108.6 mW in all. In the workload a bank
is accessed in about 27.5% of the cycles, the queue's write and read ports
in 27.5% each, the x table in 27.6% and the y/z table in 33.0%. Clocking
each pin only in a cycle with an access leaves a slice at about 29.3 mW and
the kernel at about 18.4 mW, and the top at 4 x 29.3 + 18.4 + 3.3 =
138.9 mW.

- D0's RTL is C0's with one patch (``steppings/d0_macro_clock_gates.patch``)
  applied to a copy in the build folder. Each memory wrapper clocks each of
  its macro's clock pins through its own ``grd_clock_gate``, enabled by that
  pin's access at the next edge: ``ce`` for the SRAMs (table writes
  included), ``we`` for the register file's ``wclk`` and ``re`` for its
  ``rclk``. ``test_en`` is ``test_mode``, so the macros are clocked in shift
  and capture, where their enables stay held off as in C0. ``ce_in`` keeps
  its function.
- A stopped macro holds its output as it does with ``ce_in`` low, so every
  consumer of the read data sees what it sees in C0. The gating check proves
  this for each wrapper kind against C0's with the macro's model.
- The tree script holds each gate's clock input off the tree while the tree
  is built, as it holds a macro pin in C0. It then feeds the gate from the
  net one stage above the leaf buffer that C0 would have fed the pin's own
  buffer from, and the gate (ICGx4 in SLVT, 2.2 fF at its clock input, about
  a clock buffer's load) drives the macro pin through a clock buffer of its
  own. A gate sized to drive the 25 fF pin itself (ICGx8DC, 5.9 fF at its
  clock input) loaded the leaf nets that it hung on, and the registers there
  came 26 ps late.
- The gates' enables are the wrappers' ``ce``, ``we`` and ``re``, which come
  from flops already on the chains, so the chains and their lengths are
  C0's. The queue's read enable (``issue``) starts at the register file's
  read data and passes the sequencer's decision; it is the one long enable
  path, and the routed timing of each gate's enable is in the D0 record.
- The top is C0's with one addition: global placement keeps a band of
  2.16 um (eight rows) along the spine's top edge clear under each slice's
  pins, where C0's top kept its last global route overflow.

Derivative E0
-------------

E0 is D0 laid out anew on every layer in an outline 13.7% smaller, for a chip
that carries its eight engines in less area. It keeps D0's RTL, period,
modes, port budgets in ns, chains, power goals and every other limit; the
top's die area is at most 41,000 um2, with an aspect of 2.7 to 3.3 and
channels of at most 12 um. A0 to D0 stay as released.

- The RTL is made in E0's own build folder as D0's is (B1's RTL with D0's
  patch), so the netlists are D0's and the gating check applies unchanged.
- The floorplan script derives every outline from two figures, the
  partitions' core rows (374) and the top's die area goal (41,000 um2); see
  E0 outlines under Main sizes and margins. The floorplan check holds E0's
  partitions to the utilizations of that part in place of the starting 54%,
  and the top to its die area goal.
- The slice keeps D0's two rows of facing bank pairs. Its middle rows (17.3
  um) are shorter than the 25 um tap distance, so E0 keeps row pieces down to
  a pin channel's width (5 um), each with a tap at both ends, and covers the
  pin channels, whose rows are narrower, with placement blockages.
- The kernel keeps the stacked tables, the queue in the north-west corner and
  the 15 um table channel. The strip of rows under the tables is 5.7 um high
  and carries the south pins beneath them into the logic region, so global
  placement holds cells there at most at 32%, the density of D0's 12.2 um
  strip after placement. Without it the strip filled to 50% and global route
  kept 3 tracks of overflow there.
- The top takes A0's pins (which D0 keeps) on the same edges and layers and in
  the same order along each edge, moved into its own outline: a pin is
  mapped from its group's span in A0's plan to the same group's span in E0's,
  put on its layer's track and kept two tracks from the pin before it. The
  west and east pins keep their places; each fill lane stays above its slice,
  and the handshake between slices 1 and 2. The pin order check compares E0's
  abstract with D0's.
- The M7 reservation (8 um bands at a 24 um pitch from x = 16 um) is fixed to
  the top's origin and runs over the new outline. With a slice pitch of
  66.048 um each slice sees the bands at its own offset (3.7, 9.7, 15.6 and
  21.6 um from the west edges of slices 0 to 3), so the slice's sign-off feed
  points come from the worst of the four positions, and IR is run at all four.
- The top keeps D0's spine, landing stacks and band under the slices' pins.
  Global placement keeps 0.75 um clear of each landing strap's stack (D0
  0.3 um): the first E0 top's global route kept 3 tracks of overflow before
  repair, two of them beside a landing stack. Its cells grow by about an
  eighth after global placement, so its spares take 2.5% of the cells there
  (2.2% in the partitions and in A0 to D0) to stay above 2% once routed.


Stepping E1
-----------

E1 is E0 respun in metal after its first tape-out. It adds three things that
software and chip integration need, by rewiring E0's spare cells only: layers
through M1, placement and the clock tree of every level stay E0's, as do the
period, outline, pins, limits and power goals. A0 to E0 stay as released.

- Late release (kernel): ``CFG`` bit 1 ``LATE_RELEASE``. At 0 the sequencer
  releases a buffer by B1's rule (issue gap 6 or 9 cycles), at 1 by A0's (14
  or 20), for a chip whose fill neighbor does not approve early release. The
  drain keeps the bit's value from the cycle that reads the tile-end word, so
  a write during a drain counts from the next tile. Two flops (the bit and the
  drain's copy) and 27 gates: the copy's hold multiplexer, the write and read
  decodes of ``CFG`` from the decodes that E0 already has, and the compare of
  A0's drain lengths beside B1's.
- Saturation flag (top): ``STATUS`` bit 2 ``SAT``, sticky, set when one of the
  top's clamps changes a valid value. The taps are the slice sum's two
  selects, the weighted plane's and the volume's, each qualified by its own
  valid and the core reset. E0 placed the slice sum's I and Q adders 120 um
  apart on the spine, and both select late in the cycle, so the Q sum's tap
  and the z stage's taps are registered by the Q adder and that register is
  ORed with the I sum's tap into a second one by the I adder. Its output
  crosses the spine to the sticky flop, which sits by the register crossing
  with the ``STATUS`` decode, its clear (on the kernel's answer to a write of
  1) and the OR into the read data. Three flops and 29 gates, three of them
  spare inverters that repeat the two spine crossings.
- Revision (top, ``reg_clk`` side): ``ID`` reads 0x4752_4402. Four gates on
  the port's read data bits 0 and 1, from the decode of ``ID`` that E0 has.

Each change is an RTL patch on E0's RTL (``eco/``), and the bench's E1 tests
are a patch on a copy of the bench. The layout is a scripted ECO on E0's
routed kernel and top: the planner finds the nets of the changed logic by
their function, maps the new logic onto spares and takes the nearest free
spare for each gate, then the router rewires only the touched nets. The
slice is E0's, file for file, and the E1 top is timed through the E1
kernel's views. ``SAT`` met the slice sum's timing at the sixth plan; the
E1 ECO record gives each plan with its worst path.

Derivative F0
-------------

F0 is E1 with parity-protected tile buffers, laid out anew on every layer
with other memories: each of the 32 grid banks is a ``fakeram7_256x34``
(8.93 x 42 um), whose two extra bits hold odd parity over each half of a
point. It is for a chip that must detect bit errors in the tile buffers,
which hold 32 of the 35 SRAMs. F0 keeps E1's period, modes, chains, port
budgets in ns and power goals; the top's die area is at most 42,300 um2.
The kernel's memories (the sample queue and the tables) stay unprotected,
because the kit has no wider variant of either. A0 to E1 stay as released.

- The RTL is E1's with two patches (``steppings/``): the revision (``ID``
  0x4752_4403) and the parity logic. The kernel's RTL is E1's.
- Generation: the fill data register that feeds the banks' write data gets
  one XOR tree a half (about four levels) on its way to the macro, so the
  write keeps its cycle. A write of ``PERR_INJECT``'s slice and bank
  inverts the selected bits, which the top sends to each slice with the
  fill command (``fill_inject``).
- Init: after each core reset the fill command zeroes one word address of
  the four banks of one buffer a cycle (``fill_init``), buffer 0 then
  buffer 1, 512 cycles in all. A compute cycle also clocks four banks a
  slice, so the init adds no higher peak current. ``fill_tready`` rises 511
  cycles later than in E1.
- Check: the two parity bits of each word read go with the word through the
  buffer select into the lane's read data register (eight flops a slice).
  In the next cycle each half is checked against its bit and the lanes'
  results are ORed into a flop, off the data path. The flag leaves the
  slice two flops later on ``psum_perr``, in cycle 9.
- Report: each slice's flag is retimed once beside the slices and once at
  the spine's west end, where it meets the kernel's own tag and z weight
  words of the same sample, in cycle 11 for a 2D sample or a plane. There
  the top keeps each 3D sample's four planes apart from the next sample's
  (a plane count and a register for the finished sample) and qualifies the
  slice bits with ``tag_valid``. ``PERR``, ``PERR_INFO`` and
  ``PERR_INJECT`` sit beside the register crossing with ``SAT``, so no tag
  crosses the spine. The spine gains the init strobe, the injection bits
  and one flag a slice.
- Layout: the slice keeps E0's two rows of facing bank pairs, the kernel
  keeps E0's floorplan, and the slices share the width that the die area
  goal leaves (F0 outlines under Main sizes and margins). The top takes
  E0's pins on the same edges and layers and in the same order along each
  edge, moved into its own outline, and E0's settings for the landing stacks,
  the band under the slices' pins and the spares. The pin order check
  compares F0's abstract with E0's.
- The M7 bands stay fixed to the top's origin, so each slice sees them at a
  new offset, and IR is run at the four slice positions.

Main sizes and margins
----------------------

Partition outlines
~~~~~~~~~~~~~~~~~~

Every partition is sized from its first synthesis for 54% utilization of
cells and macros over its core. The macro sizes come from the kit's SRAM
abstracts, so the outlines below are estimates until the SRAMs have views of
their own. The first synthesis came out at about 40% of the cell estimates
(9,014 cells in a slice, 9,306 in the kernel).

==========  ==========  ==========  ================================  ==========
Level       Cells um2   Macros um2  Macros                            Core um2
==========  ==========  ==========  ================================  ==========
grd_slice   1,278       2,809       8 x (8.36 x 42)                   7,569
grd_kernel  1,366       3,346       8.36 x 28 + 2 x (33.25 x 46.8)    8,727
==========  ==========  ==========  ================================  ==========

All partitions share one core height h, so that they abut the spine in a
row, and h is chosen for a top of 3:1. Each partition is its core area over h
wide. With 0.54 um from die to core on every side, 2 um gaps and the 12 um
spine:

- Top width: (8,727 + 4 x 7,569) / h + 12 x 0.54 + 4 x 2 = 39,003 / h + 14.5.
- Top height: h + 4 x 0.54 + 12 = h + 14.2.
- Width = 3 x height gives 3 h\ :sup:`2` + 28 h - 39,003 = 0, so h = 109.4 um.

The core height must be a whole number of 0.27 um rows, and its top must lie
on the 0.048 um M4 grid so that macros flush with it have their pins on
tracks. That allows 398 rows (107.46 um) or 406 rows (109.62 um). We then
check what must fit:

- A row beside a macro must be at least the 25 um tap distance long, or the
  floorplan drops it. The fill data registers sit in the rows between the
  slice's bank pairs, so these rows must stay. They are 4 x 8.36 + 2 x 5 +
  2 x 1.08 = 45.6 um shorter than the slice is wide (four banks, two pin
  channels, two row halos), and we keep two sites in hand for the snapping of
  macros and rows to the site grid. A slice must therefore be at least
  70.7 um wide.
- At 406 rows the slice is 7,569 / 109.62 = 69.1 um wide. Widening it to
  70.7 um would take its utilization to 52.7%, more than a point under 54%,
  so 406 rows do not fit.
- At 398 rows the slice is 7,569 / 107.46 = 70.4 um wide and is widened to
  70.74 um (53.8%), which leaves 25.1 um of rows between the pairs. Under the
  banks (2 x 42 + 0.54 = 84.5 um) lie 22.9 um of full rows for the lanes,
  the column sum and the y multiply. These rows and the middle ones hold the
  cells at 34%, well under the 62% target of global placement.
- At 398 rows the kernel is 8,727 / 107.46 = 81.2 um wide (54.0%). The
  stacked tables take 2 x 46.8 + 0.54 = 94.1 um of the height and leave
  13.3 um of full rows under them. The queue (28 um) stands in the north-west
  corner, and the rows between it and the tables are 81.2 - 33.25 - 8.36 -
  2.16 = 37.4 um long. The 15 um table channel keeps its rows under a soft
  blockage.

We therefore use 398 rows. The floorplan script makes this choice from the
synthesized netlists, so the outlines follow the next synthesis.

==========  ================  ================  ==========  ===========
Level       Die (um)          Core (um)         Core um2    Utilization
==========  ================  ================  ==========  ===========
grd_slice   71.82 x 108.54    70.74 x 107.46    7,602       53.8%
grd_kernel  82.30 x 108.54    81.22 x 107.46    8,727       54.0%
grd_top     383.40 x 123.93   382.32 x 122.85   46,968      see below
==========  ================  ================  ==========  ===========

The sign-off limits hold these outlines as goals on the die area: grd_slice at
most 7,796 um2, grd_kernel 8,933 um2 and grd_top 47,515 um2, the areas at the
RTL freeze. If a slice came out larger than its estimate, the outline would
follow it and we would keep the four lanes; the goal would then fail until the
limits were renewed.

Top outline
~~~~~~~~~~~

- A 2 um strip on the west and north edges holds the top's port buffers.
  The kernel starts at x = 2.688 um and each slice 2 um after its western
  neighbor, rounded up to the 0.192 um grid of the hardened blocks (x =
  87.168, 161.088, 235.008 and 308.928 um). With the margin this gives a
  width of 383.40 um.
- The partitions sit on the spine, and with their 108.54 um, the north strip
  and the margin rounded to rows the height is 123.93 um (3.09:1).
- The aspect ratio is 383.40 / 123.93 = 3.09, within 4% of 3:1. The
  floorplan check fails outside 2.7 to 3.3.
- The top's 4,242 cells take 619 um2 against 4,589 um2 of spine, or 13%,
  which leaves the spine to its wiring, port buffers and spares.
- The spine and the gaps (12 um and 2 um) keep within the 12 um limit on top
  channels.

E0 outlines
~~~~~~~~~~~

E0 keeps the macros, channels, halos, spine, gaps and strips above and takes
a smaller outline from two figures: the partitions' core rows and the top's
die area goal.

- Height: a core's top edge must lie on the 0.048 um M4 grid, which allows
  366 rows (98.82 um) or 374 rows (100.98 um) below D0's 398. At 366 rows the
  kernel's stacked tables (2 x 46.8 + 1.152 + 0.54 = 95.29 um) would leave
  3.5 um of rows and its west pin span (10 to 100 um) would run past its
  edge, so E0 takes 374 rows: partitions 102.06 um high and, with the spine,
  the north strip and the margins, a top 117.45 um high. For 41,000 um2 the
  top is then at most 349.08 um wide.
- Width: the partitions share the width that the die area leaves. Each is as
  narrow as lets its free rows hold its routed cells at one density for
  both, where the routed cells are the synthesized ones times their growth
  from synthesis to routing in D0 (slice 1.19, kernel 1.29). A slice's free
  rows are those under the bank stack (2 x 42 + 1.152 + 0.54 = 85.69 um)
  across its width, and those between the bank pairs, 4 x 8.36 + 2 x 5 + 2 x
  1.08 = 45.6 um shorter than the core is wide. The kernel's are those under
  the tables across its width, and those beside the tables outside the table
  channel, less the queue's corner with its channel. The script takes the
  lowest density at which the top fits the goal, with every width rounded as
  the floorplan rounds it.

==========  ================  ================  ==========  ===========  ===========
Level       Die (um)          Core (um)         Die um2     Utilization  Free rows
==========  ================  ================  ==========  ===========  ===========
grd_slice   63.99 x 102.06    62.91 x 100.98    6,531       64.4%        2,445 um2
grd_kernel  79.60 x 102.06    78.52 x 100.98    8,124       59.4%        2,816 um2
grd_top     349.06 x 117.45   347.98 x 116.37   40,997      see below
==========  ================  ================  ==========  ===========  ===========

- The free rows hold the routed-cell estimate at 62.5% in both partitions.
  The slice's rows under the banks are 15.3 um high (D0 21.8) and those
  between the pairs 17.3 um long (D0 25.1); the kernel's rows under the
  tables are 5.7 um high (D0 12.2) and its logic region beside the table
  channel is 29.2 um wide.
- Utilization at synthesis is (1,283 + 2,809) / 6,353 = 64.4% for the slice
  and (1,365 + 3,346) / 7,929 = 59.4% for the kernel; the floorplan check
  holds E0 to 64.5% and 59.1% within 1.5 points.
- The kernel starts at x = 2.688 um and the slices at 84.288, 150.336,
  216.384 and 282.432 um, which gives 349.056 x 117.45 um = 40,997 um2
  against the goal of 41,000, an aspect of 2.97. The spine keeps 42 rows
  (11.34 um) under the partitions and the gaps are 2.0 to 2.1 um, within the
  12 um limit on top channels.
- The partitions take 4 x 6,531 + 8,124 = 34,247 um2 against D0's 40,114,
  14.6% less; the slice 16.2% and the kernel 9.1% less.
- The slices' south pins (about 170) take a span of 60.0 um (D0 67.8 um), and
  the longest crossing, from the kernel's south-east corner (x = 82 um) to the
  far end of slice 3's pins (x = 344 um), shortens to about 262 um.

F0 outlines
~~~~~~~~~~~

F0 keeps E0's 374 rows, margins, gaps, spine and strips. The kernel keeps
E0's floorplan as it stands, and the floorplan script sizes the slices as in
E0 from the top's die area goal (42,300 um2), with the kernel's width held.

- A row of four banks is 4 x (8.93 - 8.36) = 2.28 um wider than E0's. The
  slice's free rows under the banks keep E0's 15.3 um, and those between
  the pairs are 4 x 8.93 + 2 x 5 + 2 x 1.08 = 47.9 um shorter than the core
  is wide.
- The script takes the lowest density at which the top fits the goal. The
  slices come out 66.69 um wide (E0 63.99), 0.42 um more than the banks
  alone need, which holds the slice's routed-cell estimate at 61.9% of its
  free rows (E0 62.5%). The middle rows are 17.7 um long.

==========  ================  ================  ==========  ===========  ===========
Level       Die (um)          Core (um)         Die um2     Utilization  Free rows
==========  ================  ================  ==========  ===========  ===========
grd_slice   66.69 x 102.06    65.61 x 100.98    6,806       65.1%        2,522 um2
grd_kernel  79.60 x 102.06    78.52 x 100.98    8,124       59.4%        2,816 um2
grd_top     359.80 x 117.45   358.72 x 116.37   42,259      see below
==========  ================  ================  ==========  ===========  ===========

- Utilization at synthesis is (1,311 + 3,000) / 6,625 = 65.1% for the slice
  (9,204 cells, 182 more than E0's) and (1,363 + 3,346) / 7,929 = 59.4% for
  the kernel; the floorplan check holds F0 to 65.1% and 59.4% within 1.5
  points.
- The kernel starts at x = 2.688 um and the slices at 84.288, 153.024,
  221.76 and 290.496 um, which gives 359.802 x 117.45 um = 42,259 um2
  against the goal of 42,300, an aspect of 3.06.
- The M7 bands (8 um at a 24 um pitch from x = 16 um) lie 3.7, 7.0, 10.2
  and 13.5 um from the west edges of slices 0 to 3.

Spine tracks
~~~~~~~~~~~~

The spine's 12 um give 12 / 0.048 = 250 tracks on M4 and 12 / 0.064 = 187
on M6, 437 in all, and 437 x (1 - 0.25) = 328 after the kit's global-route
adjustment. The bundles that run east-west in the spine are:

==========================================  =====
Bundle                                      Nets
==========================================  =====
shared address and weight command           77
per-slice row and y weight, each            20
fill control                                12
partial sum of one slice                    49
pair sum (25-bit I and Q, valid)            51
z word and tag word                         36
tile handshake                              5
resets, test controls                       about 5
==========================================  =====

The count at a cut under slice 2, east of its pins, is 77 + 20 + 12 + 51 +
49 + 36 + 5 = 250 (the shared command, slice 3's own bundle, fill control,
the pair sum of slices 0 and 1, slice 2's partial sum, the z and tag words,
resets and test), the highest along the spine. Under slice 0, east of its
pins, it is 77 + 60 + 12 + 49 + 36 + 5 + 5 = 244, and the lowest cuts carry
about 220. The peak is 250 / 328 = 76% of the usable tracks. This depends on
sending the shared fields once and on placing the pair sums under the pins
of slices 1 and 3. The spine is the congestion risk to watch, and we judge it
at global route.

F0 adds the init strobe, the injection bits of each slice and one parity
flag a slice, about 8 nets at the worst cut, for about 258 of 328 tracks.
We count the routed top instead: ``make spine-tracks`` counts the nets whose
M4 or M6 wires cross each 1 um cut of the spine, repeated nets counted once
for each repeater. F0's peak is 274 nets, at slice 1's west edge (x = 153.5
um), against 286 for E0 by the same count, because the wider slices spread
the slices' south pins over a longer spine. F0's global route ended with two
tracks of overflow beside a landing strap in the gap between slices 0 and 1
(E0's with one), and detailed routing left none.

Crossings
~~~~~~~~~

A kernel to slice or slice to spine crossing at the slow corner takes:

=====================================  ======
Part                                   ps
=====================================  ======
source flop and output buffer          100
top wire up to 300 um                  250
destination input and setup            80
setup uncertainty                      28
OCV and skew                           60
Total                                  about 520
=====================================  ======

This leaves about 420 ps of the 943 ps period. The longest crossing runs from
the kernel's south-east corner (x = 83 um) to the far end of slice 3's pins
(x = 377 um), about 294 um. The pair sums use part of the margin for their 25-bit adders.
The bank read stage starts from the SRAM's clock-to-output of 218 ps and
setup of 50 ps, which come from a typical-only model, so its margin is an
estimate.

The fill lane is no crossing of the spine. Each ``fill_tdata`` lane enters on
the north edge straight above its slice's pins, about 3 um from them, and
reaches the slice through its port buffer alone. The slice therefore takes
the fill port's budget of 470 ps, 50 ps for the port buffer and that wire,
and 60 ps of OCV and skew, 580 ps in all, which leaves the lane's register
about 330 ps between setup at SS and hold at FF.

Hold margins
~~~~~~~~~~~~

A partition times its crossed inputs with a minimum input delay of zero at its
registers' mean clock arrival, so hold on those inputs is judged as if the
top's flop changed its output with no clock-to-output time and no wire. The
slice's thinnest hold at FF is of this kind (+2.0 ps in the slice's sign-off
and +2.6 ps in the layout's own timing, ``fill_addr`` and its neighbours,
which come from the top's fill registers). In the flat design the same
endpoints see the top flop's clock-to-output and the wire to the slice, and
the slices' worst hold at FF is +8.0 to +9.4 ps (make flat-timing in run
signoff-1). The slice's own margin is therefore a lower bound, and the zero
minimum delay stays, because a larger one would rest on one top layout.

The top's thinnest hold at FF is +4.8 ps in sign-off (run signoff-1), from
the register port's write data input to the register that takes it in
(``reg_wdata`` to ``u_reg_port.cross_wdata``), with the port's minimum input
delay of zero at the mean ``reg_clk`` arrival. Earlier layouts had their
thinnest hold on a scan hop under one clock leaf (+3.8 ps in top-13). Either
margin comes from the hold repair's 5 ps target, less the difference between
the router's parasitics and the extracted ones. Flat timing reads the top's
worst hold as +5.0 ps.

IR drop
~~~~~~~

Static drop is judged at the typical corner (0.70 V), where 2% per rail is
14 mV. A cell in a partition sees the top's drop to the nearest M7 landing
plus the partition's drop from there, so each level gets 1.0% (7 mV).

SRAM power
~~~~~~~~~~

The specification takes 2 mW per 256x32, 4 mW per 64x256 and 3 mW per
64x64 for the drop. The SRAMs exist only as the kit's abstracts with
typical-only placeholder models, so these figures and the ones below are
estimates.

- A slice draws 8 x 2 = 16 mW in its banks alone, about 23 mA at 0.70 V on
  7,602 um2, most of it under the north part. Its straps are therefore dense
  over the banks.
- The kernel's macros draw 2 x 4 + 3 = 11 mW.
- One engine's SRAMs draw 4 x 16 + 11 = 75 mW, and the chip's eight engines
  600 mW.

Column lanes
~~~~~~~~~~~~

With four lanes a slice multiplies all four bank words of a plane in one
cycle. With two lanes it needs two cycles per plane:

- 2D throughput drops to one sample every two cycles, against one per cycle.
- A 3D sample takes 4 x 2 = 8 cycles, against four.
- The last plane's column sum comes four cycles later, so the 3D result
  appears at about cycle 20 + 4 = 24, against the limit of 21.

We therefore build four lanes.

Scan capacity and spare area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The chain counts are fixed at the ports, so each level must stay under its
  chains x 500 flops (see Scan and spares). A slice with four chains holds at
  most 2,000 flops.
- At 2% the spares take about 26 um2 in a slice, 27 um2 in the kernel and
  12 um2 in the top, from the synthesized cell areas above.
