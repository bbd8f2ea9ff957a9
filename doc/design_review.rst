Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a case that failed on the
plan as it then stood, with what changed. Rows R10 to R13 come from a second
review of the plan. Bench runs are named by their plusarg, and a check that
does not exist yet is marked planned.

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
     - bench runs ``r1`` and ``edges``, scoreboard model (planned)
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
     - scan check (planned), sign-off's shift-mode hold at SS and FF
   * - R7
     - With the engines flush with the north edge, the 1,032 ``pix`` pins
       could get no buffer, because only M7 of the top crosses an engine.
       The same outline gave 53.8% utilization against 58%.
     - high
     - An 8 um band along the north edge holds the buffers. Engines are
       156 x 113 um in a 665 x 222 um die, recomputed at RTL freeze.
     - sign-off's electrical check at the top, floorplan check (planned)
   * - R8
     - A power estimate of 2.5 to 3 W/mm2 per engine, scaled from a drop of
       1.3% at 1.6 W/mm2 with 50 um bumps, gave 2.0 to 2.5% at the top
       against its 1.6% share.
     - medium
     - None to the split. The scaled figure assumed narrow M8 and M9 straps,
       while ours carry only power and are as wide as the bump pads, and
       the engine's straps compete with the crossbars. The first
       synthesized power estimate is checked against the split before the
       grid is drawn.
     - sign-off's IR check at both levels with the BIST-load variant, power
       estimate at the first synthesis (planned)
   * - R9
     - The 2,208 top macro inputs arrived about 48 ps after the clock at FF
       against 50 ps of hold plus uncertainty and OCV. Two hold buffers each
       would have cost about 13% of the top's cell area against 7%.
     - medium
     - Macro clock pins are tapped 20 to 30 ps before their registers, so
       macro hold is met without buffers and the read paths gain the time.
     - hold-buffer script per level and for the cluster (planned)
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
     - bench runs ``slice`` and ``edges``, scoreboard model (planned)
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
       above-row read budgets.
     - sign-off's capture-mode timing, scan check (planned)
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
