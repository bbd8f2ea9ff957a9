Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a case that failed on the
plan as it then stood, with what changed. Rows R10 to R13 come from a second
review of the plan. Rows R14 to R17 are faults that the first synthesis, the
first placement (run 1) and the testbenches showed once design work had
begun, and R18 one that the first sign-off run on the routed engine showed
(run 4). R19 came from sign-off's netlist simulation from random state.
Rows R20 to R27 come from a review of the column clock plan and the pixel
window (run 16), given only the requirements and the plan. Rows R28 to R30
are faults that the first layouts with the pixel slices showed (run 18).

Bench runs are named by their plusarg. Every run named here exists and all of
them pass at commit ``27d4082``. Both protocol models exist and pass under
``make model``. The floorplan and scan check is ``flow/check_floorplan.py``,
which CI runs on every placed design. A check that does not exist yet is
marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Every block took its edges as left, right, top, bottom. Block (3, y)
       gets its right edge from V0 of the next MB, which the standard runs
       after all horizontal edges of the current MB, so sample (15, 3) came
       out 105 where the standard gives 104 (MB (0,0) all 100 but
       (15, 4) = 104, MB (0,1) all 110, QP 36, bS 4 on the left edge and 3
       inside). In the last column the horizontal edges of column 3 waited
       for a right edge that never comes.
     - high
     - Edge order by block position (the plan's edge-order table), with
       chroma column 1 like luma column 3.
     - bench runs ``r1`` and ``edges``, scoreboard model
   * - R2
     - Rows 15 and 31 share an arbiter entry. When row 31 took it, the entry
       read "nothing written" and row 16 waited on columns 510 and 511
       forever. Keeping the old column instead let row 32 read a column
       before row 31 wrote it.
     - high
     - Each entry holds its picture row, and a read for row r is granted
       when the entry holds row r-1 with the column written, or a later row.
       An entry takes a new row only after its old row wrote the last
       column.
     - wavefront model with more rows than row slots, bench run ``tall``
   * - R3
     - At 1080p (68 rows) the next picture's row 0 reached engine 0 while
       row 64 still held it, and neither could proceed. A size register
       sampled at picture start changed under rows still running, and a new
       row 0 overwrote above-row columns that the old last row had not yet
       read.
     - high
     - The header carries the MB position and the last-row and last-column
       flags, and no size is sampled. An engine holds a new picture's first
       header until all four engines have finished the current picture.
     - wavefront model with two pictures of heights that are not multiples
       of the rows in flight, bench run ``pictures``
   * - R4
     - A plain chroma bank offset put 19 reads and 19 writes per MB on banks
       4 and 5, which left four units one spare cycle in 20.
     - medium
     - The chroma bank table, with 16 reads and 16 writes on every bank.
     - bench run ``workload``, per-bank port occupancy beside ``mb_cycles``
   * - R5
     - With two synchronizer flops on ``hresetn`` the slave left reset two
       cycles after the release, and a write in the first cycle after it
       completed with OKAY and was lost.
     - medium
     - The slave leaves reset one stage after the release (see R13), so that
       write is accepted. ``rst_n`` keeps its two-flop synchronizer.
     - bench runs ``rst_ahb``, ``rst_core`` and ``rst_tap``
   * - R6
     - No lockup latch sat where a top head segment enters engine 0. Shift
       hold at FF failed by about 13 ps at half the 120 ps cluster skew, and
       by 73 ps at the full skew.
     - medium
     - Every head segment ends in a DLLx1 lockup latch, so all five partition
       crossings of a chain have one.
     - floorplan and scan check. Run 1 stitched 8 engine chains of 1,722 to
       1,723 flops (0.06% apart), each ending in a lockup latch, and 8
       cluster chains of 8,186 to 8,187 flops (0.01% apart) with a lockup
       latch at each of the five partition crossings. Sign-off's shift-mode
       hold at SS and FF is planned.
   * - R7
     - With the engines flush with the north edge, the 1,032 ``pix`` pins
       could get no buffer, because only M7 of the top crosses an engine.
       The same outline gave 53.8% utilization against 58%.
     - high
     - An 8 um band along the north edge holds the buffers. The outline is
       derived in the plan's floorplan section and fixed at RTL freeze.
     - floorplan check (run 1: north band 8.1 um, engine at 58.0%), sign-off's
       electrical check at the top (planned)
   * - R8
     - A power estimate of 2.5 to 3 W/mm2 per engine, scaled from a drop of
       1.3% at 1.6 W/mm2 with 50 um bumps, gave 2.0 to 2.5% at the top
       against its 1.6% share.
     - medium
     - None to the split. The scaled figure assumed narrow M8 and M9 straps,
       while ours carry only power and are as wide as the bump pads, and
       the engine's straps compete with the crossbars. The first
       synthesized estimate (commit ``afeb562``, random activity, an
       estimate) gives 0.158 W per engine at four units, about 6 W/mm2 over
       the run 1 outline, well above this row's figure. The grid drawn in
       run 1 is the plan's, and the split must be checked again with the
       workload run's activity before the grid is final.
     - power estimate of the first synthesis (done), estimate with the
       workload's activity (planned), sign-off's IR check at both levels
       with the BIST-load variant (planned)
   * - R9
     - The 2,208 top macro inputs arrived about 48 ps after the clock at FF
       against 50 ps of hold plus uncertainty and OCV. Two hold buffers each
       would have cost about 13% of the top's cell area against 7%.
     - medium
     - Macro clock pins are tapped 20 to 30 ps before their registers, so
       macro hold is met without buffers and the read paths gain the time.
     - hold-buffer script per level and for the cluster (planned, no clock
       tree yet)
   * - R10
     - A slice starting at MB c+1 in mid-row with filtering across slice
       edges off. The plan counted a disabled edge as applied when its
       block was written, but blocks (3, y) of MB c were written before the
       header that disables V0 of MB c+1 arrived, so they kept waiting for
       it. They never became final, column c never reached
       the above-row store, and the row below hung. Advancing their count
       when the header arrived instead skipped H0 on block (3, 0) and gave
       wrong pixels.
     - high
     - A disabled edge between two existing blocks is issued in its turn
       with bS 0, and a picture edge is skipped only when its turn comes.
     - bench runs ``slice`` and ``edges``, scoreboard model
   * - R11
     - Reads and writes shared one above-row path per engine. With contexts
       full, the heads were reads for rows 5, 8, 11 and 14 on engines 1, 0,
       3 and 2, each waiting for a write queued behind another of them (row
       4 behind row 8, 7 behind 11, 10 behind 14, 13 behind 5). No read could
       be granted and no write could advance.
     - high
     - Above-row reads and writes have separate paths with their own
       backpressure, so writes pass waiting reads.
     - wavefront model, whose shared-path variant must fail, bench run
       ``workload``
   * - R12
     - Macro contents are unknown at scan capture, so the 1,024 read outputs
       of an engine's macros fed unknown data into the read crossbar and
       masked its faults. BIST compares ahead of the crossbar, so a stuck
       crossbar bit passed both.
     - medium
     - In test mode each macro's read data comes from scan flops through a
       bypass mux in its wrapper. The mux delay is counted in the RD and
       above-row read budgets. See R15 for the source of the bypass data.
     - the wrappers' unit bench, the capture picture of bench run ``bist``,
       sign-off's capture-mode timing (run 7: the bypass paths meet setup,
       and only the pixel inputs miss, as in functional mode)
   * - R13
     - ``hresetn`` may be asserted asynchronously. Falling inside the setup
       window of an ``hclk`` edge, it cleared the address of a register
       write while the request flop stayed set, and the ``clk`` domain took
       a write to the wrong register. Timing and RTL simulation did not show
       it.
     - medium
     - ``hresetn`` is sampled by two flops and the slave is in reset while
       both hold 0, so the assertion reaches every flop in the same cycle
       and the release still takes one stage.
     - bench runs ``rst_ahb`` and ``ahb``, sign-off's crossings check
   * - R14
     - The central above-row store reached all 16 SRAMs over 500 to 700 um,
       and the picture barrier sat 567 um from engine 3. Run 1 placed the
       cluster at -397 ps of slack on the arbiter's response path and
       -331 ps on the barrier's ``pic_id``, against about 350 um of repeated
       wire that a 680 ps cycle carries at SS.
     - high
     - A registered macro-side stage at each SRAM pair, and a register stage
       on each engine's status and configuration signals at its south pins.
       The arbiter's reservations and credits move by the added cycles.
     - placed timing at the cluster (run 2, planned), cluster testbench
   * - R15
     - The test-mode bypass of macro read data first used flops of its own,
       1,024 per engine and 2,048 at the top, which no instance estimate had
       counted.
     - medium
     - The bypass takes the wrapper's write data, which already comes from
       scan flops, so it adds no flop. R18 gives the engine's wrappers their
       flops back.
     - the wrappers' unit bench, the capture picture of bench run ``bist``
   * - R16
     - A row slot's above-row write pointer came round again to contexts
       held by a stalled writeback port and re-sent their bottom blocks. The
       next row then read the blocks of two rows back, and the cluster hung
       (bench run ``random`` with long writeback stalls).
     - high
     - Each context owes its above-row write from its allocation until the
       pointer has passed it, and the pointer waits at a context that owes
       nothing. An assertion checks that no context is allocated while it
       still owes a write.
     - bench run ``random``, the engine bench's writeback-burst option
       (``wb_bursts``)
   * - R17
     - The engine's control logic came to about 38,700 cells at four units,
       about 2.5 times the plan's 15,000, and the top to about twice its
       25,000 (first synthesis, commit ``afeb562``).
     - low
     - No architecture change. ``FILTER_UNITS`` is 2, which brings the
       cluster to about 269,000 synthesized cells, against the
       specification's estimate of about 185,000 placed instances at two
       filter units.
     - synthesis at commits ``f46b67a`` and ``27d4082``
   * - R18
     - With the bypass of R15, a capture-mode path ran from a bank write
       register in ``eng_bank_ports`` out to the macro's wrapper and back
       into the read crossbar in one cycle. Capture mode missed setup at SS
       by 36.2 ps on 83 ends of the routed engine, while the functional read
       from the macro met it.
     - medium
     - Each ``sram_1r1w_64x64`` registers its write data in 64 flops behind a
       clock gate on ``test_mode``, so the bypass launches beside the macro
       as the macro's read data does. This costs 1,040 flops and 2,379 cells
       per engine (run 5). The above-row store keeps the mux, because its
       write and read registers stand together in the pair stage.
     - the wrappers' unit bench, the capture picture of bench run ``bist``,
       capture-mode setup in sign-off (run 5 has the flow's timing only)
   * - R19
     - From one random start (sign-off's netlist simulation, seed 1) the
       TAP's ``bist_start_req`` came up at 1 and kept it until the first
       falling ``tck`` edge with ``trst_n`` low. The BIST start synchronizer
       reset to 0, so ``start_seen`` fell on the first ``clk`` edge after
       reset and the request started a run. ``STATUS`` then read 0x1F after
       ``rst_n`` and every traffic run lost its pairs. The same happens to
       a request made just before ``rst_n``.
     - high
     - The start synchronizer and ``start_seen`` are not reset and follow the
       request through the ``clk`` reset, so a request still high when
       ``clk`` leaves reset is acknowledged without a run (Dillon-DBF
       interface, TAP).
     - bench run ``rst_tap`` (a start whose Update-DR falls inside a short
       ``rst_n`` pulse), every bench run from random state
   * - R20
     - The plan claimed that a register stage on the pixel inputs gives
       setup and hold windows over 80 ps each. Its register must stay within
       34 ps of the top's mean, and no common path is credited from a port,
       so at SS the two windows sum to 680.3 - 442.2 - 28 - 0.145 x 2 x 508
       = 62.8 ps before the register's own setup and hold.
     - high
     - The plan derives the stage's window, its hold padding (about 60 ps
       at SS and 34 ps at FF on each input) and its cross-corner margin
       (about 58 ps less the register's setup and hold). The stage still
       gains over the engine pins, so it stays the next change. It is not
       built yet.
     - none yet: the stage is not built (Dillon-DBF plan, Pixel window)
   * - R21
     - The plan's gain per picosecond of latency was 0.22 ps and its need
       about 60 ps. With 0.145 at SS and 1.8 x 0.07 at FF the gain is 0.27,
       and the worst pin (-17.5 ps) needs 65 ps off both latencies. Run 13's
       window is 21.4 ps, not 21.6.
     - low
     - Figures corrected in the plan.
     - the pixel pin table of run 16's record
   * - R22
     - Sizing every gate for at most 8 registers does not hold where one
       gate clocks a whole bank's 64 bypass registers in one 50 um square.
     - medium
     - Gates drive their registers without a tree at the top only, where
       after the copies every gate drives 16 registers or fewer (run 16).
       The engines' gates keep their trees.
     - clock gate report of the clock tree stage (run 16)
   * - R23
     - The ECO trims only the engines' pin chains. A slower routed trunk to
       one leaf moves that engine and its column together, so trimming the
       pin alone would leave the column off the top's mean, and a wire
       offset corrected with cells leaves about 0.4 of it at FF.
     - medium
     - The ECO's report gives each engine's offset against the top's mean
       at SS and FF, and run 16 reports the column means on the extracted
       wires beside it. Column chains are not yet retuned at the ECO.
     - partition and column reports of run 16
   * - R24
     - A stage whose ready were the engine's ready registered once would
       take a beat in the cycle after the engine entered reset and hand it
       to the fresh engine as a pixel beat with no header.
     - medium
     - The planned stage is a two-entry slice whose ready comes from its own
       registers and which resets with its engine's reset copy, so it takes
       nothing while the engine is in reset.
     - none yet: the stage is not built
   * - R25
     - The cluster's port table still listed the engine port register for
       the pixel inputs, the engine's 490 ps budget still rests on the die
       pin, and ``pix_ready`` has no hold budget stated.
     - low
     - To be updated with the stage, whose register takes the die pin's
       budget.
     - none yet
   * - R26
     - The limit on registers on port paths (5% of the period from the
       mean, 34.0 ps, at every corner) was not in the plan, and the plan
       gives no TT figures for the pixel window.
     - low
     - The limit is the specification's and is checked by sign-off at SS,
       TT and FF. TT lies between the SS and FF figures in every run so far;
       the plan gives SS and FF.
     - sign-off's clocks check
   * - R27
     - The corner argument "the trunk holds most of the wire" applies to
       the balance under one leaf, where the trunk cancels, but not to the
       pixel window, where the trunk's wire keeps more of its SS delay at
       FF than the 0.07 estimate assumes. A column tree also spans about
       250 um of wire below its leaf.
     - low
     - The plan marks the FF coefficient as an estimate, and run 16 gives
       the measured drift of the balance (a few ps between SS and FF
       against 20 ps in run 13).
     - partition reports of run 16
   * - R28
     - The pixel slices took ``pix<e>_ready`` through the engine's reset
       copy, placed south of the engine, so the ready output crossed the
       engine and missed its 442 ps budget by 99.6 ps at SS. Setup repair
       then gave up on the whole top.
     - high
     - The slices reset from copies of their own in ``top_reset``, with the
       engine's timing.
     - sign-off's slack check; bench run ``rst_core``
   * - R29
     - Under the column trees the band registers took the wire over the
       engine inside the tree and came 21 ps after the mean at FF but 7 ps
       at SS, which left setup at SS plus 1.8 times hold at FF at -0.6 ps.
     - high
     - A band buffer of its own for each engine, fed from its leaf, with a
       chain that the ECO trims on the extracted wires.
     - partition reports of run 18, sign-off's clocks check
   * - R30
     - The plan's estimate of 58 ps for setup at SS plus 1.8 times hold at
       FF on the slice left out the path's own drift from SS to FF. RVT
       gates and hold buffers take 2.5 to 3.5 times their FF delay at SS,
       which takes 35 to 50 ps of it on a path long enough for hold.
     - high
     - The pixel input cells and their hold buffers are SLVT (Dillon-DBF
       design plan, Pixel slice).
     - ECO report of run 18
