Smithsonite-GRD interface
=========================

Smithsonite-GRD interpolates one complex value for each non-Cartesian sample
from a 4 x 4 (2D) or 4 x 4 x 4 (3D) neighborhood of an oversampled grid tile.
The host writes the weight tables through the register port, streams each
tile into one of two tile buffers through the fill port, and streams samples
into the sample port. Every result leaves the result port a fixed number of
cycles after its sample was issued.

This document gives what is seen at the ports and registers, fully enough to
verify the design from it. All times are in cycles of ``clk`` unless a
register port time is given in ``reg_clk`` cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.06 GHz (943 ps).
   * - ``rst_n``
     - in
     -
     - Core reset, active low, asynchronous assertion.
   * - ``reg_clk``
     - in
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     -
     - Register port reset, active low, asynchronous assertion.
   * - ``smp_valid``
     - in
     - clk
     - Sample word offered. ``smp_valid`` may fall, and ``smp_data``
       change, in a cycle in which no word is taken.
   * - ``smp_data[63:0]``
     - in
     - clk
     - Sample word (see Sample word).
   * - ``smp_ready``
     - out
     - clk
     - High in each cycle that follows a cycle at whose end fewer than 64
       words are held (taken and not yet read). A word is taken in each
       cycle in which ``smp_valid`` and ``smp_ready`` are both high.
   * - ``iss_valid``
     - out
     - clk
     - A sample was issued two cycles earlier.
   * - ``iss_tag[15:0]``
     - out
     - clk
     - Tag field of that sample, valid with ``iss_valid``.
   * - ``fill_tvalid``
     - in
     - clk
     - AXI4-Stream tile fill, beat offered.
   * - ``fill_tdata[127:0]``
     - in
     - clk
     - Four grid points (see Fill beat).
   * - ``fill_tlast``
     - in
     - clk
     - Last beat of a tile.
   * - ``fill_tready``
     - out
     - clk
     - A beat is taken in each cycle in which ``fill_tvalid`` and
       ``fill_tready`` are both high.
   * - ``res_valid``
     - out
     - clk
     - Result word valid for one cycle. There is no back-pressure.
   * - ``res_data[63:0]``
     - out
     - clk
     - Result word (see Result word). It holds its value between results.
   * - ``reg_req``
     - in
     - reg_clk
     - Register request, four-phase.
   * - ``reg_we``
     - in
     - reg_clk
     - Write (1) or read (0), stable while ``reg_req`` is high.
   * - ``reg_addr[6:0]``
     - in
     - reg_clk
     - Register word address, stable while ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - Write data, stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - reg_clk
     - Access done.
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - Read data, valid while ``reg_ack`` is high, zero after a write.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held low in functional mode.
   * - ``test_mode``
     - in
     -
     - Test mode: opens every clock gate and holds every SRAM off. Held
       low in functional mode. The sample queue's register file is held off
       too, so a word taken in test mode is not stored, and a word issued in
       test mode is not read: ``iss_tag`` then repeats the tag of the last
       word read before ``test_mode`` rose.
   * - ``scan_in[28:0]``
     - in
     - clk, reg_clk
     - Scan chain inputs. Chain 4 is on ``reg_clk``, all others on ``clk``.
   * - ``scan_out[28:0]``
     - out
     - clk, reg_clk
     - Scan chain outputs.

Formats
-------

Sample word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``x``
     - Unsigned Q6.10 tile-local grid coordinate.
   * - 31:16
     - ``y``
     - Unsigned Q6.10.
   * - 47:32
     - ``z``
     - Unsigned Q6.10, ignored in 2D.
   * - 63:48
     - ``tag``
     - Tag field, returned with the result. Bit 15 of the tag (word bit 63)
       is the tile-end flag, bit 14 (word bit 62) the no-sample flag.

In 3D only integer parts 0 to 15 exist: coordinate bits 15:14 are ignored.

A word with the tile-end flag is the last word of its tile. A word with the
no-sample flag gives no issue strobe and no result. A word with both flags
only closes the tile.

Window and weights
~~~~~~~~~~~~~~~~~~

On each axis, for a coordinate ``c`` with integer part ``i`` and fraction
``f`` (10 bits):

- the window starts at ``w = i - 1``, and tap ``t`` (0 to 3) sits at grid
  index ``w + t``;
- the fraction bin is ``f[9:4]``, which selects the table row;
- the residual ``d = f[3:0]`` is an unsigned value of 0 to 15 (sixteenths of a
  bin).

A tap whose grid index is below 0 or above the tile's last index (63 in 2D,
15 in 3D) gets weight zero. Its bank is still read, at the index taken modulo
the tile size (64 in 2D, 16 in 3D), and contributes nothing.

The weight of tap ``t`` is computed from the row's signed 16-bit
coefficients ``a``, ``b`` and ``c`` of that tap, with ``>>>`` an arithmetic
shift right (rounding toward minus infinity) and exact intermediate values:

.. code-block:: text

   u = (c * d) >>> 4
   v = ((b + u) * d) >>> 4
   w = sat16(a + v)

``sat16`` clamps to -32,768 to 32,767. Weights are Q1.15 values.

The x weights come from the x table, the y and z weights from the shared y/z
table, each addressed by that axis' fraction bin.

Weight table row
~~~~~~~~~~~~~~~~

Each table has 64 rows of 256 bits. Tap ``t`` uses bits ``64t + 63`` to
``64t``:

.. list-table::
   :header-rows: 1

   * - Bits of the tap's 64
     - Field
   * - 15:0
     - ``a``
   * - 31:16
     - ``b``
   * - 47:32
     - ``c``
   * - 63:48
     - Unused, reads as written.

Grid point and tile
~~~~~~~~~~~~~~~~~~~

A grid point is 32 bits: I in bits 15:0 and Q in bits 31:16, both signed.
A 2D tile holds 64 x 64 points, a 3D tile 16 x 16 x 16.

Fill beat
~~~~~~~~~

Beat ``k`` (0 to 1,023) of a tile carries four points at one x (and z in 3D),
in lanes ``p`` = 0 to 3 at bits ``32p + 31`` to ``32p``:

- 2D: lane ``p`` holds point (x, y) = (``k mod 64``, ``4 (k div 64) + p``);
- 3D: lane ``p`` holds point (x, y, z) = (``k mod 16``,
  ``4 ((k div 16) mod 4) + p``, ``k div 64``).

The beat order is the same in both modes, so the fill port does not depend
on the mode.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - I, signed 24 bits
   * - 39:16
     - Q, signed 24 bits
   * - 15:0
     - Tag field of the sample, flags included

Arithmetic
~~~~~~~~~~

For one sample, with ``g(x, y, z)`` the grid point, taps indexed as above,
``rnd(v, k) = (v + 2^(k-1)) >>> k`` and ``sat24`` clamping to -8,388,608 to
8,388,607, I and Q are computed alike and apart:

.. code-block:: text

   for each plane p (2D: one plane), each slice s (y tap ty = (s - wy) mod 4):
       cs[s]  = sum over x taps tx of g(wx + tx, wy + ty, wz + p) * wx_weight[tx]
       col[s] = sat24(rnd(cs[s], 8))
       ps[s]  = sat24(rnd(col[s] * wy_weight[ty], 15))
   S[p] = sat24(ps[0] + ps[1] + ps[2] + ps[3])

   2D result = S[0]
   3D result = sat24(sum over p of sat24(rnd(S[p] * wz_weight[p], 15)))

Grid indices are taken modulo the tile size, and a tap outside the tile has
weight zero, so it contributes zero. All sums are exact before each
``sat24``.

Sample flow and timing
----------------------

Samples are written into a 64-word queue. A word taken in cycle ``t`` can
be issued at the earliest in cycle ``t + 2``, and is issued then if its
tile's buffer is full and no earlier word, 3D plane, table write or drain
holds the sequencer. The queue never writes and reads one entry in the same
cycle, because a word is written only into a free entry and only a written
entry is read.

The sequencer issues samples of the current tile only while that tile's
buffer is full. In 2D it issues one sample a cycle. In 3D a sample takes four
consecutive issue cycles, one for each z plane ``p = 0`` to 3. A no-sample
word takes one issue cycle.

.. list-table:: Latency from issue (cycle 0)
   :header-rows: 1

   * - Event
     - 2D
     - 3D
   * - ``iss_valid`` and ``iss_tag``
     - 2
     - 2
   * - ``res_valid`` and ``res_data``
     - 14
     - 20

So ``res_valid`` follows its ``iss_valid`` by exactly 12 cycles in 2D and 18
in 3D, and results leave in issue order. With the tables and buffers ready
and the queue never empty, a dense 2D tile gives one result per cycle and a
3D tile one per four cycles.

Tile sequencing
---------------

Two tile buffers, 0 and 1, each hold one tile. After reset both are free and
the fill port writes buffer 0 first. Buffers are filled and computed
alternately.

- The fill port writes the free buffer at one beat a cycle. A tile closes on
  the beat with ``fill_tlast`` or on beat 1,023, whichever comes first. The
  buffer is then full.
- A tile that closes early keeps the previous contents of its buffer in the
  points that it did not write. Beats after beat 1,023 are taken and
  dropped until a beat with ``fill_tlast``, which is dropped too. An early
  ``fill_tlast`` or a dropped beat sets ``STATUS.FILL_LEN_ERR``.
- ``fill_tready`` is low while the core is in reset, and while the next buffer
  to be filled is not free and no beats are being dropped.
- For a closing beat taken in cycle C, the buffer is reported full in cycle
  C + 5, when ``STATUS`` shows it full and its words can be read. The tile
  takes ``CFG.MODE`` as it stands in cycle C + 4. To change the mode, write
  ``CFG`` and wait for ``reg_ack`` before the tile's last beat. A tile
  that is already full or issuing keeps its mode. A ``CFG`` write that is
  still in flight when a tile's last beat is taken may apply to that tile or
  to the next one, so the host must not send the last beat before
  ``reg_ack``.
- The sequencer issues the current tile's words from the queue. After the
  tile-end word it waits until that tile's last result has left the block,
  releases the buffer to the fill port, and goes on with the other buffer
  once it is full. Words of the next tile wait in the queue until then.

Fill and compute never meet on one buffer: the fill port writes only a free
buffer and the sequencer reads only a full one.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``: the host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` with ``reg_rdata``, the host drops ``reg_req``, and the
block drops ``reg_ack``. The host starts the next request only after
``reg_ack`` is low.

Addresses below 0x40 are answered on the ``reg_clk`` side, without the core.
Addresses 0x40 to 0x7F reach the core registers at offset ``reg_addr - 0x40``
through a synchronized request and acknowledge. Unlisted addresses read zero
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4752_4401 in steppings A0 to E0, 0x4752_4402 in stepping E1,
       0x4752_4403 in derivative F0.
   * - 0x01
     - ``CORE``
     - RO
     - Bit 0: the core is in reset (synchronized to ``reg_clk``). A
       register port reset alone leaves it unchanged.
   * - 0x40
     - ``CFG``
     - RW
     - Bit 0 ``MODE``: 0 for 2D, 1 for 3D. Reset 0. Bit 1 reads 0, and is
       ``LATE_RELEASE`` in stepping E1. Other bits read 0.
   * - 0x41
     - ``STATUS``
     - RO, W1C
     - Bit 0 ``FILL_LEN_ERR`` (sticky). Bit 1 reserved, reads 0 (``HALO``
       from stepping B1 on). Bit 2 reads 0 (``SAT`` in stepping E1 and
       derivative F0). Bit 3 reads 0 (``PERR`` in derivative F0). Bit 4
       queue empty. Bit 5 buffer 0 full. Bit 6 buffer 1 full. Bit 7: the
       sequencer holds a full buffer, from its full report until its
       release, whether or not its words have arrived. Other bits read 0.
       Writing 1 to a sticky bit clears it. A set and a clear in the same
       cycle leave the bit set. ``FILL_LEN_ERR`` is set in the third cycle
       after the beat that causes it, ``HALO`` in the cycle after the
       sample's ``iss_valid``.
   * - 0x42
     - ``TBL_CTRL``
     - RW
     - A write copies ``TBL_DATA0`` to ``TBL_DATA7`` into row bits 5:0 of the
       x table (bit 8 = 0) or the y/z table (bit 8 = 1). Reads return the last
       value written. Reset 0.
   * - 0x43
     - ``COUNT``
     - RO
     - Issue strobes (``iss_valid``) since the core reset, modulo 2^32.
       A 3D sample counts once and a no-sample word not at all.
   * - 0x44
     - ``PERR_INFO``
     - RO
     - Reads 0. Parity error report in derivative F0.
   * - 0x45
     - ``PERR_INJECT``
     - RW
     - Reads 0 and ignores writes. Parity error injection in derivative F0.
   * - 0x48 to 0x4F
     - ``TBL_DATA0`` to ``TBL_DATA7``
     - RW
     - Staging for one table row: ``TBL_DATAk`` holds row bits
       ``32k + 31`` to ``32k``. Reset 0.

The tables are written only through ``TBL_CTRL`` and cannot be read back.
Their contents survive both resets.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A table write while the engine runs takes the table in a cycle in which
  no sample reads it, and holds back at most one issue to make such a cycle.
  Each sample uses either the whole old row or the whole new row, and every
  sample issued after ``reg_ack`` rises uses the new row.
- A status read while the engine runs returns the bits as they stand in the
  cycle of the core access.
- A mode change while the engine runs applies from the next tile whose
  buffer is reported full after it.
- A register access while the core is in reset waits, and completes after the
  release.
- A queue write and read never meet on one entry (see Sample flow).

Resets
------

Each reset is asserted asynchronously and released in step with its own
clock. Both clocks must run during a reset. Outside a reset either clock
may stop. The block keeps its state and goes on when the clock runs again.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum
     - Effect
   * - ``rst_n``
     - 8 ``clk``
     - Clears the queue, the sequencer, the fill port, both buffers' full and
       free state (both free, contents kept), the pipelines and every core
       register. Counted from the first rising edge of ``clk`` after
       ``rst_n`` falls, ``smp_ready`` and ``fill_tready`` fall at edge 2, so
       no word or beat is taken at edge 3 or later until the release. A
       result of a sample issued before the reset can still leave at edges 1
       to 3 after ``rst_n`` falls, with its correct value. None leaves later,
       and ``res_data`` reads 0 from edge 4 until the next result.
       Both input streams are discarded: after the release, the fill source
       starts again with the first beat of a tile, which goes to buffer 0,
       and the sample source with the first word of that same tile. A beat
       or word offered across the reset is not resumed. Every core flop
       leaves reset in the same cycle. A register access in flight is
       performed either before the reset, whose clear then overrides it, or
       after the release, and ``reg_ack`` rises in both cases.
   * - ``reg_rst_n``
     - 4 ``reg_clk``
     - Clears the register port and both halves of its crossing. ``reg_ack``
       falls as soon as ``reg_rst_n`` is asserted and stays low until the
       release. An access in flight is abandoned: a write may or may not have
       taken effect. A request raised during the reset, or held across its
       release, is performed after the release. Sample, fill and result
       traffic go on undisturbed, and the core registers keep their values.

Counted from the first rising edge of ``clk`` after ``rst_n`` rises,
``smp_ready`` and ``fill_tready`` rise at edge 5, so a word or beat is first
taken at edge 6, and one offered earlier waits. The next tile's first queue
read may come in the cycle of the previous tile's last ``res_valid``.

Stepping B1
-----------

Stepping A0 is the design described above. Stepping B1 is made from it by a
metal-only change and differs in two points only.

- Tile overlap: after the tile-end word, the sequencer releases the buffer
  and may issue the next tile once the tile's last bank read has left the
  slices, instead of waiting for its last result. Latencies and result order
  are unchanged. This change is enabled only once the fill neighbor approves
  the early release of a buffer.
- Halo flag: ``STATUS`` bit 1 becomes ``HALO``, a sticky bit that is set when
  an issued sample (one that raises ``iss_valid``) has a tap outside its tile
  on x or y, or in 3D on z. The z coordinate of a 2D sample and the words
  with the no-sample flag never set it. It is cleared by writing 1, like
  ``FILL_LEN_ERR``.

The release is counted from cycle T, in which the tile-end word is read from
the queue. The next tile's first queue read may come in cycle T + 6 after a
2D tile and T + 9 after a 3D tile, whatever the mode of the next tile. In A0
these are T + 14 and T + 20, the cycle of the last result. ``fill_tready``
rises two cycles after the release, so the first beat into the released
buffer is taken in cycle T + 8 after a 2D tile and T + 11 after a 3D tile
(A0, and ``LATE_RELEASE`` 1: T + 16 and T + 22). When the tile-end word
has a result, T is its ``iss_valid`` cycle less two, so the issue gap
between the two tiles can be measured at the ports. It is exactly 6 or 9
cycles when the next tile is full and its first word waits in the queue.

``HALO`` follows the rules of the other sticky bit. The core reset clears
it, the register port reset leaves it, and a set and a clear in the same
cycle leave it set.

Stepping E1
-----------

Stepping E1 is made from E0, which has B1's interface, by a metal-only
change, and differs from E0 in three points and in the timing of
``smp_ready``, ``fill_tready`` and ``CORE``.

- Late release: ``CFG`` bit 1 becomes ``LATE_RELEASE``, read and write. Like
  every core register it is cleared by the core reset and kept by the
  register port reset. At 0 the sequencer releases a buffer by B1's rule. At
  1 it releases it by A0's rule, once the tile's last result has left the
  block. This is the fallback for a chip whose fill neighbor does not approve
  the early release of a buffer.
- Saturation flag: ``STATUS`` bit 2 becomes ``SAT``, a sticky bit that is set
  when one of the top's clamps changes a value. It is cleared by writing 1,
  like ``FILL_LEN_ERR`` and ``HALO``.
- Identity: ``ID`` reads 0x4752_4402.

E1 follows the rules of Ports, Resets and Registers in that timing. A0 to E0
differ from them as follows:

- ``smp_ready`` can be low for one cycle while 63 words are held and none
  is taken.
- ``smp_ready`` and ``fill_tready`` fall at edge 3 after ``rst_n`` falls, so
  a word or beat can still be taken at edge 3.
- ``CORE`` reads 1 for about four ``reg_clk`` cycles after the release of a
  register port reset alone.

Latencies, results, result order and ``HALO`` are those of B1.

The sequencer takes ``LATE_RELEASE`` as it stands in cycle T, in which it
reads a tile-end word from the queue, and keeps that value until the tile's
buffer is released, as it keeps the tile's mode. The next tile's first queue
read may then come in the cycle given below, whatever the mode of the next
tile, and the first beat into the released buffer is taken in the cycle
given in Stepping B1. As in B1, the issue gap can be measured at the ports,
and it is exactly the figure below when the next tile is full and its first
word waits in the queue.

.. list-table:: Next tile's first queue read
   :header-rows: 1

   * - ``LATE_RELEASE`` in cycle T
     - After a 2D tile
     - After a 3D tile
   * - 0 (after the last bank read)
     - T + 6
     - T + 9
   * - 1 (after the last result)
     - T + 14
     - T + 20

A write to ``LATE_RELEASE`` that lands while a tile drains applies from the
next tile-end word. It neither shortens nor lengthens the drain under way,
so a release is never skipped. Seen from the register port, a write applies
to a tile whose tile-end word is read after the write's ``reg_ack`` has
risen. A write whose ``reg_req`` rises in cycle T - 1 or later does not
apply to that tile, because its request passes a two-stage synchronizer into
``clk`` before it reaches the core. A write in between may apply to the tile
or not.

``SAT`` watches the three clamps of the top (see Arithmetic): the slice sum
``S[p]`` of every plane, and in 3D also each weighted plane
``sat24(rnd(S[p] * wz_weight[p], 15))`` and the volume sum of the result.
Each clamp counts only for its own valid value, that is ``S[p]`` and the
weighted plane once for each plane of an issued sample and the volume sum
once for each 3D result. A sum of the first planes of a sample beyond the
24-bit range therefore does not set ``SAT`` when the volume sum is in range,
and a 2D result never sets it through the volume sum. The weighted plane is
clamped only for a plane sum of -8,388,608 with a z weight of -32,768. The
slices' own clamps, of the column sum ``col[s]`` and of the y weighting
``ps[s]``, are not seen by ``SAT``. It is set no later than eight cycles
after the ``res_valid`` of the sample whose value was clamped.

``SAT`` is held in the top beside the register crossing, and follows the
rules of the other sticky bits. The core reset clears it, the register port
reset leaves it, and a set and a clear in the same cycle leave it set. The
top ORs it into bit 2 of a ``STATUS`` read one cycle after the kernel takes
its own bits, so a read returns ``SAT`` as it stands one cycle after the
cycle of the core access. The top clears ``SAT`` only once the kernel has
answered the write, so a register port reset that meets a ``STATUS`` write
can leave ``FILL_LEN_ERR`` and ``HALO`` cleared and ``SAT`` set. Each bit
that the write clears is then either cleared or kept.

Derivative F0
-------------

Derivative F0 is stepping E1 with parity-protected tile buffers. Each of the
32 grid banks holds a grid point and two parity bits, and every word that a
window reads is checked. An error is reported with the tag of the failing
result, and the data is never corrected or suppressed: the result leaves on
time with the values that were read. Latencies, results, result order, the
tile sequencing of E1 (``LATE_RELEASE`` included), ``HALO`` and ``SAT`` are
those of E1, except for the reset figures given below. The kernel's memories,
the sample queue and the weight tables, are not protected.

Parity
~~~~~~

Each stored point carries odd parity over each half: bit 32 over I (bits
15:0) and bit 33 over Q (bits 31:16). A half and its parity bit hold an odd
number of ones, so a word of all zeros fails on both halves. The fill port
computes both bits for every point that it writes. Bit 0 of ``PERR_INJECT``
can invert them for one slice and one bank (see Registers of F0).

A point is held in one word of one slice: point (x, y) of a 2D tile, or (x,
y, z) of a 3D tile, lies in slice ``y mod 4``, which is written by fill lane
``y mod 4``, in bank ``x mod 4``. A word therefore holds the parity that the
last write of its point stored.

Buffer init after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After every release of ``rst_n`` the fill port writes zero with good parity
(bits 33:32 = 11) into every word of both buffers of every slice: buffer 0
first, then buffer 1, one word address of the four banks of one buffer in
each cycle, 512 cycles in all. ``fill_tready`` stays low meanwhile. Counted
from the first rising edge of ``clk`` after ``rst_n`` rises, ``fill_tready``
rises at edge 516, so the first beat is taken at edge 517, and a beat
offered before then waits. The last init write reaches the banks two cycles
later, before any beat taken can be written. ``smp_ready`` rises as in E1, and
words wait in the queue because no buffer is full. A core reset during the
init restarts it after the release.

Both buffers therefore hold zeros after every core reset, where A0 to E1
keep their contents. A tile that closes early leaves zeros in the points
that it did not write if its buffer has not been filled since the reset,
and the previous tile's points otherwise.

The register port reset does not start an init.

Checked reads
~~~~~~~~~~~~~

For each plane of an issued sample, slice ``s`` reads the four points
(``wx + tx``, ``wy + ty``, ``wz + p``) for ``tx`` = 0 to 3 and its own y tap
``ty = (s - wy) mod 4``, each index modulo the tile size. Every one of these
reads is checked, whatever its weight: a tap that is outside the tile, or
whose weight is zero, counts. A 2D sample reads 16 words and a 3D sample 64.
A no-sample word reads nothing. A result fails in slice ``s`` when one of
slice ``s``'s words read for it fails on either half, in 3D in any of its
four planes.

A failing result sets ``PERR`` and, by the rule below, loads ``PERR_INFO``.
Both hold the failing result from the cycle two before its ``res_valid`` on.
A register read returns them as they stand one cycle after the cycle of the
core access, as for ``SAT``. A read that produces no result never reports
an error.

Registers of F0
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4752_4403.
   * - 0x41
     - ``STATUS``
     - RO, W1C
     - As E1, and bit 3 ``PERR`` (sticky): a result has failed since
       ``PERR`` was last clear.
   * - 0x44
     - ``PERR_INFO``
     - RO
     - Bits 15:0 the tag field of the first failing result since ``PERR``
       was last clear. Bits 19:16 the slices that failed for that result
       (bit 16 + ``s`` for slice ``s``). Bit 20 ``MULTI``: a further result
       has failed while ``PERR`` was set. Other bits read 0. Reset 0.
   * - 0x45
     - ``PERR_INJECT``
     - RW
     - Bit 0 enable. Bits 5:4 slice. Bits 9:8 bank (``x mod 4``). Bit 12
       inverts the I parity bit, bit 13 the Q parity bit. Other bits read
       0. Reset 0.

``PERR`` follows the rules of the other sticky bits: it is cleared by
writing 1 to ``STATUS`` bit 3, a set and a clear in the same cycle leave it
set, the core reset clears it and the register port reset leaves it. Like
``SAT``, it is held in the top and cleared only once the kernel has answered
the write, so a register port reset that meets a ``STATUS`` write can leave
the kernel's bits cleared and ``PERR`` set.

A failing result loads ``PERR_INFO`` (its tag, its slice bits, ``MULTI`` =
0) when ``PERR`` is clear or is being cleared in the same cycle. A clear that
meets a failure therefore leaves ``PERR`` set with the new failure's tag in
``PERR_INFO``. A failing result that finds ``PERR`` set, and not being
cleared, sets ``MULTI`` and leaves the tag and slice bits as they are. The
core reset clears ``PERR_INFO``, and the register port reset leaves it.

While ``PERR_INJECT`` bit 0 is set, every fill write of slice ``s`` (fill
lane ``s``) to bank ``b``, that is every beat ``k`` with ``k mod 4 = b``, in
either mode and either buffer, stores its point with the selected parity
bits inverted. The data bits are stored as they arrive, and init writes are
never inverted. A write to ``PERR_INJECT`` takes effect once the kernel has
answered it. It applies to every beat taken after the write's ``reg_ack``
has risen. A write whose ``reg_req`` rises in cycle ``k - 1`` or later does
not apply to beat ``k``, the beat taken in cycle ``k``, because its request
passes a two-stage synchronizer into ``clk``. A beat in between may be
written either way. The core reset clears ``PERR_INJECT``, and the register
port reset leaves it.

A word written with an inverted bit fails at every read until its point is
written again without one.
