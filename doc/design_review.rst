Smithsonite-GRD design review
=============================

The plan was reviewed before any design work by reviewers who had no part in
it. They were given the requirements and the plan only, each took one class
of fault (ordinary operation, limits and mode changes, budgets), and they
worked concrete cases through the plan step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. They reported only
faults that they could show with a failing case. The plan was then fixed for
every finding, and Smithsonite-GRD plan gives the result.

The table keeps the fifteen findings. Testbench runs are named by their
``+test=`` argument, and flow runs by their stage. A covering run that does
did not exist when the table was written was marked as planned; every such
run now exists.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 8 24 24

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - No source for the result tag
     - The tag exists only in the kernel, but ``res_data`` is built at the east
       end of the spine and no partition bundle carried a tag, so
       ``res_data[15:0]`` had no source.
     - serious
     - A ``tag_`` bundle (valid, mode, 16-bit tag) leaves a kernel flop, is
       retimed in the middle of the spine and at its east end, and is counted
       in the spine budget.
     - every testbench run checks each result's tag against its sample
       (+test=workload, +test=vectors among them)
   * - 2
     - Weight rotation one tap off
     - x = 5.25 gives the window 4 to 7 in banks 0 to 3, and the rule (b - x0)
       mod 4 gave bank 0 the weight of x = 7.
     - serious
     - The window starts at w = floor(c) - 1. Bank b gets tap (b - wx) mod 4
       and slice s tap (s - wy) mod 4, and the tap order of a table row is
       fixed.
     - +test=edges, one sample for every wx mod 4 and wy mod 4 in 2D and 3D,
       and +test=vectors, compared with the model
   * - 3
     - Halo flag over the spare budget
     - With A0 only wrapping addresses, B1 had to build edge detection for x, y
       and z with a mode select, about 39 to 47 gates against 30.
     - serious
     - A0 gives out-of-tile taps weight zero, so its coordinate split already
       flags each axis. B1 ORs the flags into a spare flop and reuses the
       sticky-bit clear decode.
     - +test=edges on A0, windows across each tile edge on each axis;
       +test=halo on B1 (benches of grd_kernel_b1 and grd_top_b1), each axis
       at each tile edge; the halo change's spare count by make check-eco-b1
       (18 gates and one flop)
   * - 4
     - Closed clock gates block the reset
     - A register bank's gate enable is 0 throughout reset, so its flops never
       see an edge and stay unknown. Valid flops behind lane gates leave
       ``psum_valid`` and ``res_valid`` unknown.
     - serious
     - Every gate enable ORs in its domain's reset, and ``test_mode`` forces
       the gate open.
     - the four-state reset simulation of ``checks/`` with no unknown control output after
       reset, and +test=resets from a random start state
   * - 5
     - Core reset alone breaks the register crossing
     - A minimum-length core reset during a read cleared and raised the
       core-side acknowledge again after the ``reg_clk`` side had sampled it,
       so ``reg_ack`` returned mixed data.
     - serious
     - The crossing's core half is reset by ``reg_rst_n`` synchronized into
       ``clk``. A core register request waits during a core reset and completes
       after it, and the minimum reset lengths count the handshake.
     - +test=resets with each reset alone during a register transfer,
       and +test=registers with an access in the first cycle after each reset
   * - 6
     - Top leaves reset before the partitions
     - The top released its reset straight from the synchronizer while the
       partitions added stages, so the fill port took beat 0 while the slices
       were in reset and the tile was computed on stale points.
     - serious
     - The core reset pipeline has the same depth in the top and in every
       partition, so every core flop leaves reset in the same cycle, and
       ``smp_ready`` and ``fill_tready`` stay low until then.
     - +test=resets with a fill beat and a sample offered in the first
       cycle after the core reset
   * - 7
     - Spine tracks over budget
     - With a full address bundle per slice, the spine under slice 1 carried
       about 300 to 316 nets against 328 usable tracks (437 on M4 and M6, less
       the 0.25 adjustment).
     - serious
     - Shared fields are sent once, each slice forms its own bank addresses,
       and only the row and y weight go per slice. The peak is about 250 nets
       (76%).
     - global route of grd_top, with its congestion lines in run records
       top-route and top-spine-density: 13 tracks of overflow remain in run
       top-13, which detailed routing closes; soft blockages beside the
       landing straps brought it to 9 (top-landing-columns), and no variant
       reached zero
   * - 8
     - Two column lanes miss the 3D targets
     - At 2 lanes a 3D sample takes eight cycles and its result comes at about
       cycle 24, over the limit of 21, and both throughput goals fail.
     - serious
     - Four lanes are built. A slice larger than its estimate gets a larger
       outline, not fewer lanes.
     - +test=workload, throughput and latency figures against the
       goals
   * - 9
     - Address fields stated one cycle ahead
     - The pipeline needs the address fields two cycles ahead of the weights
       (cycles 3 and 5), but the text said one.
     - minor
     - The text gives two cycles.
     - +test=vectors, compared with the model
   * - 10
     - Issue cycle not visible at the ports
     - ``iss_valid`` and ``iss_tag`` can leave flops only two cycles after the
       queue read, so latency from issue could not be measured.
     - minor
     - Both leave together two cycles after the queue read, and the testbench
       adds the two cycles back when it reports latency.
     - +test=workload latency figures against the goals
   * - 11
     - Kit cells missing or don't-use
     - ASAP7 has no MUX2 cell, and the kit's flow settings mark ``SDF*`` and
       ``ICG*`` don't-use.
     - minor
     - The spare multiplexer is an ``AO22x1`` with an ``INVx1``. The flow lifts
       the don't-use for scan flops and clock gates.
     - the spare-cell check of ``checks/``, and the cell list of each synthesized
       netlist
   * - 12
     - Early or late ``fill_tlast``
     - Counting beats alone let an early ``fill_tlast`` shift every later tile.
     - minor
     - A tile closes on ``fill_tlast`` or beat 1,023, whichever is first. Extra
       beats are dropped up to ``fill_tlast``, and a sticky fill length error
       is set.
     - +test=tlast with early and late ``fill_tlast``
   * - 13
     - Mode as a level signal
     - Under the B1 overlap a 2D tile can issue while the last 3D sample is
       still in the z stage.
     - minor
     - The mode travels with every command, z word and tag word, and the z
       path's clock gate follows the ``zw_valid`` pipeline.
     - +test=backtoback switching between 2D and 3D tiles on A0 and on B1,
       and +test=overlap on B1 with every pair of modes back to back
   * - 14
     - 64x256 pin channels too narrow
     - The 256 read and 256 write pins on consecutive M4 tracks need about 15
       um of channel to turn onto vertical tracks, not 5.
     - minor
     - Each 64x256 pin edge gets about 15 um.
     - global route of grd_kernel with no overflow and no router marker
       (runs backend-stack-gap)
   * - 15
     - IR drop hidden under the reserved M7 bands
     - A partition fed along its whole M6 pins leaves out the M6 span between
       M7 landings.
     - minor
     - Each partition's own run is fed at the top's planned M7 landing points.
     - signoff ir of each partition with the routed top's M7 landing points
       as sources, the slice at each of its four positions (``make
       ir-slices``, slice 3 the worst at 0.61% on VSS) and the kernel at 0.53%
       (run route-6)

Second review
-------------

A second reading of the plan against the requirements gave six more cases,
found by reasoning and not by a run. Each was given a directed test or check
and run on the design as it stood. The table keeps them.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 16 36

   * - No.
     - Case
     - Failing case
     - Outcome
     - Covered by
   * - 16
     - Table write against running samples
     - The 64x256 tables have one port and dense 2D work reads both in every
       cycle. A coefficient write during a tile either takes the port from a
       sample, which then uses another row's weights, or waits for the end of
       the tile, and a ``reg_rst_n`` pulse meanwhile could leave a stale
       acknowledge for the next request.
     - already handled: rows are staged in ``TBL_DATA0`` to ``TBL_DATA7`` and
       written whole by ``TBL_CTRL`` in a cycle in which the sequencer holds
       back one issue
     - +test=registers: a write in a dense tile takes exactly one held cycle,
       a racing write changes its own row alone, and ``reg_rst_n`` lands at
       14 offsets of a table write in a running tile for each table, with the
       next access offered in the first cycle after the release
   * - 17
     - One slice position fed for IR
     - The slices sit at four different offsets to the 24 um pitch of the
       reserved M7 bands, so one slice position's landing points can pass
       while another's span of M6 fed from one side fails.
     - already handled: the drop was taken at all four positions, and
       the fourth slice (``u_slice3``), the worst, feeds the slice's
       sign-off
     - the slice's static IR at each instance's landing points (run
       backend-sideways-feed), and a sign-off ``ir`` run of the slice at
       each of the four positions
   * - 18
     - Register reset asserted between edges
     - The synchronizers of ``reg_rst_n`` assert at once and drove the
       synchronous resets of the crossing's core half directly. An assertion
       just before an edge could clear some address flops on that edge while
       the request flop stayed set until the next, so the kernel took a write
       to a partly cleared address.
     - fixed: one more flop after each synchronizer asserts the reset on a
       clock edge, and ``reg_ack`` is masked at once
     - the reset assertion check of ``checks/``, which failed on the
       previous RTL (two resets, nine loads each) and passes now
   * - 19
     - Core reset with sources that resume
     - A core reset in mid-tile clears the fill port and the queue, but a
       source that only follows the ready signals resumes where it stopped,
       so the rest of one tile closes as a tile and every later tile is paired
       with the wrong samples.
     - fixed in the specification: a core reset discards both streams, and
       both sources restart at the first beat and first word of the same tile
     - +test=resets, with the reset landing while one tile issues and the
       next one fills, in 2D and in 3D
   * - 20
     - Mode of a tile
     - Neither the sample word nor the fill stream carries a mode, so a mode
       write could act at once on the remaining samples of a running tile or
       arrive too late for the next tile.
     - already handled: a tile takes ``CFG.MODE`` as it stands when its
       buffer is reported full, and the host writes it before the tile's last
       beat, so a running or full tile keeps its mode
     - +test=backtoback, with a mode write acknowledged while one tile issues
       and the next is already full
   * - 21
     - B1 halo flag set by 2D samples
     - A 2D sample has z = 0, whose window starts at -1, so an OR of all
       axis flags would set the halo bit for samples well inside the tile,
       and a no-sample word with zero coordinates would set it too.
     - B1 takes the z flags only in 3D and any flag only with ``iss_valid``,
       which A0 registers in the same cycle as the flags
     - +test=halo on B1, with 2D samples inside the tile at z = 0 and
       no-sample words at zero coordinates in both modes, none of which may
       set ``HALO``

Stepping D0 review
------------------

The D0 plan (Smithsonite-GRD architecture, section "Stepping D0: memory clock
gating at 1.12 GHz") was read by one reviewer who had no part in it, against
the requirements, that section and the released design, across the change in
operation, resets, scan, mode changes and the budgets. No functional fault was
found: each gate's enable is its macro's own access term, and the models do
nothing on an edge without an access. The six findings keep the review's
numbers with a D in front. The plan was fixed for each before D0 was built.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 8 24 24

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D16
     - Gated macro clock neither within slew nor balanced
     - ICGx1 into a 25 fF macro clock pin gives about 103 ps of slew against
       the 60 ps limit. The tree script takes macro clock pins off the net and
       looks for leaves on it, which a gate's output net does not have. Hung
       where C0's macro buffer was, the pin would arrive one gate and one
       buffer after the launching flops.
     - serious
     - the tree script holds the gate's clock input off the tree in place of
       the macro pin, feeds it one stage above the leaf feed where C0 put the
       pin's own buffer, and follows the gate (ICGx4 in SLVT) with a clock
       buffer for the pin
     - signoff's electrical check (clock slew) and slack at SS and FF on
       grd_slice_d0 and grd_kernel_d0; setup and hold at the macro pins in
       the D0 record
   * - D17
     - Register file has two clock pins, kernel goal too loose
     - The plan counted three kernel clock pins where there are four (wclk and
       rclk, 12.1 mW in C0). With a goal of 23.0 mW, gating the tables alone
       (22.8 mW) or the queue alone (22.6 mW) passed.
     - serious
     - one gate per clock pin (wclk with ``we``, rclk with ``re``), and a
       kernel goal of 20.0 mW against an estimate of 18.4 mW
     - the power goal of grd_kernel_d0, and the instance power report by
       unit and kind in the D0 record
   * - D18
     - Top power from typed partition figures
     - C0's top configuration types the partitions' power (46.8 and
       27.0 mW). Carried into D0, the top goal would pass or fail whatever
       the partitions do.
     - minor
     - the D0 top types no partition power, so signoff takes each partition's
       power from its own D0 run; the top goal of 152 mW is the partitions'
       goals plus the top's own 3.3 mW
     - the power goal of grd_top_d0
   * - D19
     - Queue read enable is a long path
     - ``issue`` starts at the register file's read data, 218 ps after its
       clock, and passes the sequencer's decision before it reaches the read
       clock's gate: about 340 ps against about 750 ps required.
     - minor
     - named as a path that placed timing must confirm
     - the kernel's placed and routed timing of that gate's enable, in the
       D0 record
   * - D20
     - A widened enable is invisible to the bench
     - Because ``ce_in`` keeps its function, a gate enable that is always on
       changes no output, so the bench cannot see it.
     - minor
     - a formal check for each wrapper kind that the gated clock pulses only
       in a cycle with an access and that the gated wrapper equals C0's, seen
       to fail once on a widened enable
     - ``make check-d0-gating`` and ``make check-d0-gating-selftest``, and
       the power goals
   * - D21
     - Estimate basis not stated
     - The slice's macro power includes 17.0 mW of fixed per-instance figure
       that gating cannot reduce.
     - minor
     - stated in the plan's estimate
     - the power split by unit and kind in the D0 record

Derivative E0 review
--------------------

The E0 plan (Smithsonite-GRD architecture, section "Derivative E0: D0 in a
smaller outline (area recovery)") was read by one reviewer who had no part in
it, against the requirements, that section and the released grids and
floorplan check. The six findings keep the review's numbers with an E in
front. The plan was fixed for each before E0 was laid out.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 8 24 24

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E22
     - The outline does not fit the released grids
     - The plan took a 100.4 um core, but a core's top edge must lie on the
       0.048 um M4 grid, which allows 366 rows (98.82 um) or 374 rows
       (100.98 um) only. At 374 rows with the plan's first widths the top
       came to 41,155 um2, over the goal; at 366 rows it fits but leaves the
       kernel 3.5 um under its tables. The stack figures left out the
       1.152 um gap between stacked macros.
     - serious
     - 374 rows, the top at most 349.08 um wide; the floorplan script derives
       every width from the core rows and the die area goal, with the stacks
       at 95.29 and 85.69 um
     - the die area goal of grd_top_e0, and ``make e0-check-floorplan-grd_top``
       (die area, aspect, channels) and the partitions' floorplan checks
       against the plan's E0 figures
   * - E23
     - The outline conflicts with the 54% starting utilization
     - At the E0 outlines the slice starts at 64.5% and the kernel at 59.1%,
       and the floorplan check failed any partition more than 1.5 points from
       54%. At 54% the cores need D0's own 47,515 um2 top.
     - serious
     - 54% is the starting utilization of the block's floorplan, which A0
       keeps and C0 and D0 keep in the same slot; E0 is the area recovery from
       that start. The check holds A0 to D0 to 54% and E0 to the plan's E0
       figures.
     - the floorplan checks of every stepping in ``make signoff``
       (``check-floorplan-*``, ``c0-``, ``d0-`` and ``e0-check-floorplan-*``)
   * - E24
     - M7 landings do not move with the slices
     - The bands and landings repeat every 24 um from the top's origin while
       the slices repeat every 66 um, so each slice sees them at its own
       offset and some banks lie under a band.
     - minor
     - the plan no longer says they move; the slice's sign-off feed points
       come from the worst of its four positions, and IR is run at all four
     - signoff's ir check on grd_slice_e0, and ``make e0-ir-slices``
   * - E25
     - Top overflow may rise
     - About 170 south pins a slice on a span about 12% shorter, under which
       D0's top already ended global route with 4 tracks over.
     - minor
     - named as a risk; one attempt from the new congestion map, recorded
       whatever the outcome
     - the top's global route in the E0 record
   * - E26
     - Small figures wrong
     - The partition area falls 14.7%, not 16%; the spine is about 348 um
       long, not 344; D0's rows under the banks are 21.8 um, not 22.9.
     - minor
     - fixed in the text
     - the plan's E0 outlines, from the floorplan script's figures
   * - E27
     - Kernel pin span at 366 rows
     - The released span of the sample and issue pins (10 to 100 um) runs
       past a 99.9 um kernel.
     - minor
     - 374 rows (102.06 um)
     - signoff's placement check (pins) on grd_kernel_e0 and grd_top_e0,
       and ``make check-e0-pins``

Stepping E1 review
------------------

The E1 plan (Smithsonite-GRD architecture, section "Stepping E1: metal-only
respin of E0") was read by one reviewer who had no part in it, against the
requirements, the plan and the released RTL of the sequencer, the core
registers, the register crossing, the top's sums and clamps, the B1 patches
and the spare and ECO scripts. The four findings keep the review's numbers
with an E in front. The plan was fixed for each before E1 was built.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 8 24 24

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E28
     - The ``SAT`` clear crosses the spine in one cycle
     - With the sticky flop at the slice sum and the decode at the register
       crossing, a ``STATUS`` write needs a nine-input decode, about 300 um
       of wire that x1 spares drive only through repeaters, and the sticky
       gates in one cycle: about 950 ps against 864 ps. The repeaters were
       not in the gate estimate.
     - serious
     - the sticky flop, its clear and the read OR sit at the west end with
       the decode; only registered taps cross the spine, flop to flop, and
       the repeaters count against the 30 gates. In the layout the third
       flop registers the Q sum's and the z stage's taps by the Q adder, the
       second ORs in the I sum's by the I adder, and three spare inverters
       repeat the two crossings
     - signoff's slack check on grd_top_e1 (setup at SS) and ``make
       check-eco-e1`` (29 gates and 3 flops)
   * - E29
     - The planned ``SAT`` tests miss a wrongly qualified tap
     - A volume tap qualified by a plane's valid sets ``SAT`` for weighted
       planes of +8,000,000, +8,000,000, -8,000,000 and -8,000,000 with
       nothing clamped; one qualified by ``tag_valid`` alone sets it on a
       clean 2D tile after a 3D tile whose last volume clamped; a missing
       weighted-plane tap passes because a clamped slice sum usually comes
       first. Equivalence proves the netlist equal to the patch, not the
       patch right.
     - serious
     - each tap is qualified by its own value's valid (the volume by a 3D
       result's ``tag_valid``), and the bench adds all three cases, the
       weighted plane's from four partial sums of -2,097,152, each followed
       by a ``STATUS`` read
     - the E1 bench's ``saturation`` test on the E1 RTL (signoff's bench
       check on grd_top_e1 and grd_kernel_e1) and on the routed netlists
       (their gatesim check); each planted fault fails it
   * - E30
     - A register port reset can half-perform a ``STATUS`` write, and
       ``SAT`` is read a cycle late
     - The kernel performs a write of 0x5 and clears ``FILL_LEN_ERR``; the
       register port reset clears the request at the end of that cycle, so
       the top never sees the answer and ``SAT`` stays set. The top also ORs
       ``SAT`` in one cycle after the kernel samples its own bits.
     - minor
     - the specification states both
     - the interface's Stepping E1 section, and the E1 bench's ``e1_resets``
       test (a register port reset meeting a ``STATUS`` write in flight)
   * - E31
     - A second slice clamp is invisible to ``SAT``
     - With four x weights and four points of 32,767 the column sum clamps
       inside the slice, and a y weight of 16,384 leaves every later sum
       unclamped, so ``SAT`` stays 0 where a bench written from "the y
       weighting is not seen" expects 1.
     - minor
     - the specification names both slice clamps (column sum and y
       weighting) as not seen
     - the interface's Stepping E1 section, and the E1 bench's
       ``saturation`` test (column sum clamps in 2D and 3D with ``SAT``
       clear)

Derivative F0 review
--------------------

The F0 plan (Smithsonite-GRD architecture, section "Derivative F0:
parity-protected tile buffers (other memories)") was reviewed against the
requirements, the plan and E1's RTL of the slice, the fill controller, the
register crossing and the spine. The eight findings keep the review's
numbers with an F in front. The plan was fixed for each before F0 was built.

.. list-table::
   :header-rows: 1
   :widths: 4 14 26 8 24 24

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F32
     - A clear that meets a failure leaves a stale tag
     - ``PERR`` is set with tag A; the host reads A and writes 1 to
       ``STATUS`` bit 3, and a failing result B arrives in the cycle of the
       clear. The set wins, but ``PERR_INFO`` loads only with ``PERR`` clear,
       so it keeps A and sets ``MULTI``, and B is lost.
     - serious
     - a failing result loads ``PERR_INFO`` when ``PERR`` is clear or being
       cleared in that cycle; the specification states it
     - the F0 bench's ``parity_clear`` test (a clear swept one cycle at a time
       across a failure, the tag read back); the planted fault
       ``f0_fault_info_load_clear`` fails it
   * - F33
     - The report's wires push the spine over budget
     - With the registers at the west end and the qualification where results
       are made, the tag, the slice bits and a strobe cross the spine back
       west: about 277 of 328 usable tracks.
     - serious
     - one flag a slice travels west, retimed, and meets the kernel's own tag
       and z weight words where they leave the kernel
     - the F0 top's global route (2 tracks of overflow left beside a landing
       strap, an open item, and none after detailed routing) and ``make
       f0-spine-tracks`` (peak 274 routed M4/M6 nets at a cut, E0 286); the
       bench's ``parity_inject`` checks the tag and slice bits that the
       line-up gives
   * - F34
     - The injection tests cannot see a 3D result that drops planes
     - A whole bank injected for a whole tile makes every plane fail, so a
       top that keeps only plane 0's flag, or loses planes 1 to 3 to the next
       sample, passes; the ``PERR_INJECT`` bound is never tried.
     - serious
     - partial cases (a 3D tile closed at beat 767 so that plane 3 alone
       fails, a 2D tile closed at beat 511 failing in one slice) and a write
       at each edge of the bound
     - the F0 bench's ``parity_partial`` and ``parity_bounds`` tests; the
       planted faults ``f0_fault_plane_zero_only`` and
       ``f0_fault_inject_wrong_bank`` fail them
   * - F35
     - The init test cannot catch an init that misses buffer 1
     - An init decoded under the fill's buffer zeroes buffer 0 only, the
       planned early-closed tile goes to buffer 0, and every locked test
       fills buffer 1 completely; a random model word also passes one time in
       four.
     - serious
     - the model powers up with both parity bits wrong in every word; after a
       core reset a one-beat tile closes in each buffer and windows cover all
       256 word addresses of each
     - the F0 bench's ``parity_init`` test and the locked runs with no
       ``PERR``; the planted faults ``f0_fault_init_one_buffer`` and
       ``f0_fault_inject_init_writes`` fail them
   * - F36
     - The init exceeds the workload's peak current
     - Writing all eight banks of a slice per cycle clocks eight macro pins,
       about 45 mW a slice against about 31 mW in the workload, which the
       static analysis does not see.
     - minor
     - the init writes one buffer at a time, four banks a cycle, over 512
       cycles
     - the interface's fill_tready figure (edge 516), checked by the F0 bench
       after every core reset, and the IR runs at the four slice positions
   * - F37
     - Two figures wrong
     - The parity logic is 3.3% of the slice's cells, not 1%, and the bank
       read is not the slice's tightest stage.
     - minor
     - figures corrected; the check trees sit by the read data registers,
       away from the lane rows
     - the F0 slice's placed timing (worst path lane product to column sum)
       and sign-off's slack check on grd_slice_f0
   * - F38
     - The power estimate leaves out two items
     - The 256x34's 2.25 mW figure and the init inside the workload window
       add about 1.6 mW a slice, about 31.2 mW against 32.0 mW.
     - minor
     - stated in the plan; the check flops gated by the read valid if the
       power report asks
     - sign-off's power goal on grd_slice_f0
   * - F39
     - The locked tests' expectations change on F0
     - The locked bench expects ``fill_tready`` within 5 cycles of a core
       reset and keeps the buffers' contents across it.
     - minor
     - the F0 bench patch names both changes and changes nothing else in the
       locked tests
     - the F0 bench on the RTL (sign-off's bench check) and on the routed
       netlists (its gatesim check)

Later work that changes the architecture is reviewed in the same way before
it lands, and its findings are added to these tables.
