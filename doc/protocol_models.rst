Two small Murphi models check the parts of the cluster where requests from
different engines and pipeline stages meet: the wavefront messages between the
pixel ports, the engines and the above-row arbiter, and the scoreboard's issue
pipeline inside one engine. Both live in ``model/murphi/`` and are checked with
rumur. ``make model`` runs ``model/murphi/run_models.sh``, which builds every
case, checks it and compares the outcome with the expected one. It is not part
of CI.

Each model has a constant ``VARIANT``. The script sets it to build the variants
that must fail, and a must-fail variant counts only if it fails with its own
error message. The script exits with 1 when any case misses its expected result
(a timeout or an unparsed verifier output counts as a miss), and with 2 when
rumur or the C compiler is missing or a model does not compile. The generated C
is compiled with ``-O2 -mcx16``. Every idle field (a free context, an empty
queue entry, a cleared arbiter slot, an idle port, a retired issue group) is
undefined, so that it does not multiply the states.

Wavefront model
~~~~~~~~~~~~~~~

The model (``wavefront.m``) is the cluster cut down to the smallest size at
which rows reuse row slots across two pictures.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - engines
     - 4
     - 2
   * - row slots per engine, in the arbiter
     - 4, 16
     - 2, 4
   * - contexts per row slot
     - 4
     - 2
   * - picture width
     - up to 512 MBs
     - 3 MBs
   * - pictures, heights
     - any
     - 2, heights 6 and 3
   * - read path depth, write path depth
     - register slices
     - 4 (one per context), 2

Row r is filtered by engine ``r mod 2`` in its row slot ``(r div 2) mod 2`` and
arbiter slot ``r mod 4``. Delivery rule 3 of the interface becomes "MB (r, 0)
with r >= 4 arrives only after MB (r-4, W-1)".

It contains:

- The upstream side of every pixel port. It may present any MB that the
  delivery rules allow, in any interleaving of rows, and once valid is raised
  the MB stays on the port until the engine takes it. The two-entry slice
  between each port and its engine is left out, because it delays the
  port's beats without reordering them.
- Context allocation in each engine. A header takes the lowest free context of
  its row slot, or waits on the port. A header of the next picture waits for
  the picture barrier.
- Two events per MB. The left edge needs the MB and the left MB after that
  MB's horizontal edges, and it makes the left MB's right column final. The
  rest of the MB's edges need the left edge and the above blocks.
- The bottom write of an MB (8 beats as one message) once its right neighbour's
  left edge is done, and the context free once every block has left. The last
  row sends no bottom write. The writeback port's backpressure is an arbitrary
  delay before the free.
- Separate read and write paths per engine, in order, with their own
  backpressure. A read request is queued when the header is accepted.
- The arbiter with the row number and last column written per slot, the grant
  rule of the interface, and one store entry per column. The store holds the
  row and picture of its last writer in place of pixels.
- The picture barrier: the last MB's free is remembered, and once every engine
  is idle the arbiter is cleared and the current picture advances.

It checks:

- Data. Every granted read of column c by row r finds row r-1 of the same
  picture as the last writer of column c.
- Ownership. A context holds one MB and only rows of its own row slot, no MB is
  in two contexts, and an arbiter slot holds only rows of its own index. A
  write of a new row into an arbiter slot is an error unless the slot's old
  row is older and has written its last column. A response for a context that
  is not waiting for it is an error.
- Order. A row's MBs are filtered in column order, a row's writes reach the
  arbiter in column order starting at column 0, and every MB of both pictures
  leaves exactly once. At the barrier every above-row path is empty and every
  MB of the picture has left.
- Deadlock. rumur's deadlock detection (no rule enabled, except in the
  finished state) and the liveness property "both pictures finish" (from
  every reachable state a state with both pictures finished is reachable).

Scoreboard model
~~~~~~~~~~~~~~~~

The model (``scoreboard.m``) is the scoreboard and the issue pipeline of one
row slot, cycle by cycle. It uses a 2x2 block cut-down of the luma MB, which
keeps the position-dependent orders with ``last`` = 1:

.. list-table::
   :header-rows: 1

   * - block position
     - edge order
   * - x = 0
     - left, right, top, bottom
   * - x = 1, y = 0
     - left, top, bottom, right
   * - (1, 1)
     - left, top, right, bottom
   * - above slot
     - bottom only

Two MBs of one row are held: MB 0 in column 0 with its above blocks present
at the start, and MB 1 in the last column, whose own blocks (in raster order)
and above blocks are written while MB 0 is filtered. The row is not the first
or the last, so the left edge of MB 0 and the right edge of MB 1 are picture
edges, and the bottom edge of row-1 blocks belongs to the next row's engine.
Blocks sit in four 1R1W banks at ``(x + 2y) mod 4`` with the above row at
y = -1, which puts both blocks of every edge in different banks.

It contains:

- Per block: present, ``cnt`` and busy, and the next-edge table above.
- The issue rule. An edge is ready when both blocks are present, neither is
  busy and both expect it next. In the cycle before this slot's turn (one
  turn in four cycles) any set of up to ``FILTER_UNITS`` = 2 ready edges with
  four different banks is registered, and it issues in the turn. The model
  leaves the choice free, so the result holds for any selection policy,
  including the group table.
- The pipeline IS, RA, RD, F1, F2, WX, WR with the bank reads in RA and the
  writes in WR. The write-back clears busy and advances ``cnt`` at the end of
  WR. Input and above blocks take a bank's write port only in a cycle in
  which no result is written to that bank.
- Picture edges skipped in their turn: a present, idle block whose next edge
  is a picture edge advances ``cnt`` by one.
- MB 1's left edge is a mid-row slice edge with bS 0. It is issued in its
  turn and written back like any other edge.

It checks:

- No stale read. In RA no edge still in flight has either block, and every
  earlier edge of each block in the standard's MB order has been written back
  while no later one has.
- No lost write. In WR no later edge of either block has been written back.
- Order. A ghost bit per edge records write-back, and the two checks above
  compare it with the order that the standard's MB-order process gives. A
  final block must have every one of its edges applied, and no edge is
  applied twice.
- Deadlock. The liveness property "every block final" (with every edge
  applied) from every reachable state.

Results
~~~~~~~

Command: ``MODEL_THREADS=1 model/murphi/run_models.sh`` (rumur 2025.02.02,
gcc 12.4, one verifier thread). Times are wall-clock seconds of the verifier
and include the liveness pass.

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - result
     - states
     - seconds
     - error
   * - ``wavefront``
     - pass
     - pass
     - 598,477
     - 117.7
     -
   * - ``wavefront_no_row_numbers``
     - fail
     - fail
     - 154,154
     - 16.2
     - read returns another row's blocks
   * - ``wavefront_shared_path``
     - fail
     - fail
     - 4,178
     - 0.2
     - deadlock
   * - ``wavefront_rule2_broken``
     - fail
     - fail
     - 1,427
     - 0.1
     - deadlock
   * - ``wavefront_no_barrier``
     - fail
     - fail
     - 651,860
     - 73.1
     - slot taken by an older row
   * - ``wavefront_writes_any_column``
     - fail
     - fail
     - 177
     - 0.0
     - row writes out of column order
   * - ``scoreboard``
     - pass
     - pass
     - 19,167
     - 70.3
     -
   * - ``scoreboard_one_order``
     - fail
     - fail
     - 1,015
     - 0.6
     - stale read
   * - ``scoreboard_disabled_at_write``
     - fail
     - fail
     - 174
     - 0.1
     - stale read

With two verifier threads the correct wavefront model took 62 s. State counts
of the failing cases depend on the thread count, because the search stops at
the first error.

``run_models.sh --long`` adds ``wavefront3_writes_any_row``, the wavefront
model with three contexts per row slot, one picture of 6 rows and the engine's
row order for writes removed. It is expected to fail with "slot taken before
its row wrote the last column". It is not in the default run, because it did
not finish: the same model without the liveness property, on one thread, had
explored about 6.2 million states after 1,460 s with the queue still growing,
and was stopped at 1,500 s without an error. The finding on the slot hand-over
below therefore rests on the dependency argument given there, and no model
run has shown it.

``run_models.sh --broken`` adds the no-row-number arbiter as a case that is
expected to pass. The script then reports a miss and exits with 1, as it did
when run. It also exited with 2 with rumur removed from ``PATH`` and with 2 for
a compiler that fails, and reported every case as unparsed (exit 1) with a
generator whose verifier printed no summary.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The wavefront model:

- Pixels, individual blocks and edges. An MB is two filtering events, and the
  8 beats of a write or a response are one message.
- The sizes of the design. Two contexts per row slot cannot hold MB (r, 2),
  MB (r+4, 0) and MB (r+4, 1) at once, so the slot hand-over case below is not
  reachable at this size (see the findings).
- A response path of its own. The grant delivers the response at once, since
  the engine always has the above slots for it.
- ``cfg_enable``, BIST, resets, ``pic_id`` counting modulo 16, round-robin
  fairness and macro conflicts between reads and writes.
- A delivery rule 3 violation on its own. At this size rule 2 implies rule 3
  (see the findings), so variant (c) breaks rule 2.

The scoreboard model:

- Chroma, the 4x4 luma layout and bank addresses. The other row slots are not
  modelled, because each uses the read and write ports in cycles of its own.
- The output's bank reads of final blocks and the input FIFO.
- The filter arithmetic and bS values other than the one bS-0 edge.
- More than two MBs, and a first or last row.

Decisions the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We had to settle the following points to write the models. Each is a rule that
the RTL must keep.

- A port raises valid for MB (r, c) only once MB (r-1, min(c+1, W-1)) has been
  transferred, because valid cannot be withdrawn. Rule 3 is checked the same
  way.
- An engine sends one above-row read request per context, in allocation order,
  and holds a request per context, so a header never waits for the read path.
- Above-row responses are always accepted, because each context owns its
  above slots.
- An engine sends the bottom writes of a row slot in row and column order. A
  context's write waits while an older MB of the same row slot has not sent
  its own write.
- The arbiter applies every write at once. It never holds a write to wait for
  a slot, because a held write would stop the in-order write path behind it.
- A write of a new row into an arbiter slot finds the old row finished, and
  the engine's write order (above) together with delivery rule 3 is what
  guarantees it.
- At the picture barrier every above-row path is empty, because the last MB
  can only be filtered after every write of the picture has reached the store.
  ``sts_idle`` therefore needs no view of the spine's register slices.
- The left edge of an MB does not wait for the MB's above blocks (block (0, y)
  takes its left edge first), but the left MB's right column is final only
  after that MB's horizontal edges.
- The issue selection is registered in the cycle before the slot's turn from
  the scoreboard state after the last write-back, so a dependent edge issues 8
  cycles after its predecessor.
- A picture edge is skipped in its turn by advancing ``cnt`` of a present, idle
  block. A disabled or bS-0 edge is issued in its turn and written back, and is
  never counted at write time.
- Input and above blocks are written only into banks whose write port no
  result uses in that cycle.

Findings
~~~~~~~~

- ``ar_wr_`` carries no last-column flag, so the arbiter cannot tell whether a
  slot's old row "has written its last column" as the interface requires. The
  engine has to keep the rule by sending its bottom writes in row order within
  each row slot. At full size the case is reachable: the bottom write of
  MB (r+16, 0) depends on row r only up to about column 32, so it can be ready
  before MB (r, W-1)'s write. If the arbiter took it, row r+1's read of column
  W-1 would be granted against the entry of row r+16 ("holds a later row") and
  return row r-1's blocks. If the arbiter held it, the write path would stop
  with row r's last write behind it. The model keeps the engine's row order
  and passes, but with two contexts per row slot the case cannot arise in it
  (removing the row order still passes), and the three-context run did not
  finish. We recommend that the interface state the
  write order, or add a last-column bit to ``ar_wr_``.
- An engine must send a row's bottom writes in column order. MB c+1 can be
  complete before MB c's write has left, and a write out of order would move
  the slot's last column back or past a column not yet written
  (``wavefront_writes_any_column``).
- Rule 3 follows from rule 2 whenever W <= S + 1, with S the number of row
  slots, because MB (r+S, 0) needs MB (r+S-1, 1) and so on up to
  MB (r, min(S, W-1)). At full size it matters only for pictures wider than 17
  MBs, which the bench must therefore use.
- A relaxed rule 2 (MB (r-1, c) instead of MB (r-1, c+1)) ran past the five
  minutes without an error. We do not know whether it deadlocks at this size,
  so the case in the results drops rule 2 completely.
- Our first wavefront model made the left edge wait for the MB's own above
  blocks. That is stronger than the block orders and hid the write-order
  hazard, which is why the model has a separate left-edge event.
- The scoreboard model found no fault in the next-edge table, the issue rule
  or the 6-cycle pipeline with two units and a turn every four cycles.

Bench cases
~~~~~~~~~~~

Each failing case is a sequence that the testbench can drive. The expected
behaviour of the correct design is given with it.

- No row numbers in the arbiter (``wavefront_no_row_numbers``). A picture of 6
  MB rows and 3 columns. Row 0 writes every column, so slot 0 shows column 2.
  Rows 1 to 3 follow, and row 4 (slot 0 again) reads column 0 and is kept
  from writing it, for example by delaying MB (4, 1) on its port. Row 5
  requests column 0. Without row numbers it is granted against row 0's entry
  and returns row 3's blocks. The correct design holds the read until row 4
  has written column 0, and the above pairs that leave with row 5 match the
  reference model.
- One path for reads and writes (``wavefront_shared_path``). Port 0 delivers
  MB (0, 0), (0, 1) and later (2, 0), port 1 delivers MB (1, 0) and (1, 1).
  Engine 0's read for (2, 0) waits for row 1's write of column 0, which is
  queued in engine 1 behind the read for (1, 1). That read waits for row 0's
  write of column 1, queued in engine 0 behind the read for (2, 0), so the
  cluster hangs. The correct design accepts each write while the same
  engine's read waits, and the bench checks that ``ar_wr_ready`` rises while
  ``ar_rd_valid`` is held.
- Delivery that breaks rule 2 (``wavefront_rule2_broken``). Port 0 sends
  MB (2, 0) and (2, 1) and presents (2, 2) before any MB of row 0, and port 1
  does the same with row 1. Both row slots' contexts fill, and the held headers
  block rows 0 and 1 for good. This is the negative case of the delivery
  order: the bench's upstream model must never do it, and a bench assertion on
  the pixel ports should flag it.
- No picture barrier (``wavefront_no_barrier``). Picture 0 of 6 rows and
  picture 1 of 3 rows back to back. Port 0 finishes picture 0 (rows 0, 2 and 4)
  and sends row 0 of picture 1 at once. Its first write reaches arbiter slot 0
  while the slot still holds picture 0's row 4, before row 5 has read every
  column. The correct design holds picture 1's first header until the last MB
  of picture 0 has left and every engine is idle, and both pictures match the
  reference.
- Writes out of column order (``wavefront_writes_any_column``). Row 0 of a
  3-column picture. MB (0, 1) and MB (0, 2) complete while MB (0, 1)'s write has
  not left, and MB (0, 2)'s write reaches the arbiter first. The correct design
  keeps the column order, which the bench sees as ``ar_wr_col`` increasing by
  one within a row.
- One edge order for every block (``scoreboard_one_order``). Two MBs of a row,
  MB 0 fully written and MB 1 arriving. MB 0's internal vertical edge on
  block (3, 0) is written back (block (1, 0) of the cut-down), and MB 1's block
  (0, 0) is written. With the single order the block expects MB 1's left edge
  next, which issues and reads the block before MB 0's top edge on it has
  been issued. This is the design review's R1 case, and the bench case given
  there (its pixel values and bS) covers it when MB 1 follows MB 0 closely.
- Disabled edge counted at write time (``scoreboard_disabled_at_write``). A
  slice starts at MB 1 with filtering across slice edges off, so MB 1's left
  edge has bS 0. MB 1's block (0, 0) is written two cycles after MB 0's
  blocks, before any edge of MB 0 has issued. Counting the disabled edge on
  both blocks advances block (3, 0) of MB 0 past its own left edge, so its top
  edge issues and reads the block before that left edge is written back. The
  correct design issues the bS-0 edge in its turn, and the output matches the
  reference bit for bit.
