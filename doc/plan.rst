======================
Dillon-DBF design plan
======================

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core. It
filters every edge of reconstructed 8-bit 4:2:0 macroblocks (MBs) as ITU-T
H.264 clause 8.7 defines it for frame MBs, for pictures up to 8K wide, and the
result equals the standard's MB-order process bit for bit. We build it in
ASAP7 at 1.47 GHz as two levels. The engine is hardened once and placed four
times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - instances (plan)
     - synthesized cells, two filter units
     - macros
   * - partition
     - ``dbf_engine``
     - input, block store, scoreboard, read and write crossbars, filter
       units, output, above-row client, memory wrappers
     - 65,000 at four filter units
     - 55,233 (commit ``f46b67a``)
     - 16 ``fakeregfile_64x64``
   * - top
     - ``dbf_cluster``
     - four engines, above-row store and arbiter, writeback stages,
       AHB-Lite registers, BIST sequencers, TAP, synchronizers
     - 25,000
     - 48,027, engines as boxes (commit ``27d4082``)
     - 16 ``fakeram_256x128``

The sizing parameter is ``FILTER_UNITS`` (2 to 4), set once in package
``dbf_pkg``. It is 2. We had planned 4, with 12,500 instances for each unit
with its crossbar ports and 15,000 for the rest of an engine, and left the
value to the first synthesis. That synthesis and the reasons for two units
are given under `Filter units and size`_.

The ports, registers, header and writeback formats, delivery order and reset
behaviour are specified in *Dillon-DBF interface*, and this note does not repeat
them.

Function and wavefront
----------------------

The encoder works sixteen MB rows at a time. Picture row r is filtered by
engine ``r mod 4`` in row slot ``s = (r div 4) mod 4`` of that engine, so each
engine has four rows in flight and the cluster sixteen. A row slot owns four
MB contexts (contexts ``4s`` to ``4s+3``), and a context holds one MB from its
header until all its blocks have left.

MB (r, c) needs its left neighbour (r, c-1) filtered first, and its top edge
needs the bottom blocks of (r-1, c) after (r-1, c+1) has filtered its left
edge. Row r-1 always lives in another engine, so those bottom blocks travel
through the above-row store in the top.

We rely on the four delivery rules of *Dillon-DBF interface*. Each one closes a way
to stall:

- Rows arrive in column order and an MB's 13 beats are contiguous, because
  the engine allocates contexts and bank slots in arrival order.
- MB (r, c) follows MB (r-1, c+1), whose left edge is the last edge that
  column c of row r-1 needs, so that no context waits on an MB that has not
  been delivered.
- MB (r, 0) follows MB (r-16, W-1), because rows r and r-16 share a row slot
  and an arbiter slot. When the picture is at most 17 MBs wide, rule 2
  already implies this one, because MB (r, 0) follows MB (r-1, 1), which
  follows MB (r-2, 2), and so on up to MB (r-16, min(16, W-1)). Rule 3
  therefore matters only for wider pictures, and the testbench must use
  them to exercise it.
- Pictures arrive in order and ``pic_id`` runs at most 15 pictures ahead, so
  that the 4-bit picture number is unambiguous.

Pictures never overlap. An engine holds the first header of a new picture
until all four engines have finished the current one. The top raises the
barrier when an engine reports ``sts_last_done`` and all four ``sts_idle``
are high. It then clears the arbiter, advances ``cfg_pic_id`` and counts the
picture. Slot reuse, the above-row store and the row-to-engine mapping
therefore restart from an empty cluster. For an 8K picture the drain costs
under 1% of the picture time.

Engine data flow
----------------

Contexts and block slots
~~~~~~~~~~~~~~~~~~~~~~~~

A context holds the header fields and 32 block slots. Slots 0 to 23 are the
MB's own blocks with the block numbers of *Dillon-DBF interface*, and slots 24 to
31 hold the 8 above blocks, which are the bottom blocks of MB (r-1, c).

.. list-table::
   :header-rows: 1

   * - slots
     - blocks
   * - 0 to 15
     - luma (x, y), slot ``4y+x``
   * - 16 to 19
     - Cb (x, y), slot ``16+2y+x``
   * - 20 to 23
     - Cr (x, y), slot ``20+2y+x``
   * - 24 to 27
     - above luma (x, -1)
   * - 28, 29
     - above Cb (x, -1)
   * - 30, 31
     - above Cr (x, -1)

Block store and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eng_block_store`` has eight banks of 64 words by 128 bits. Bank b is two
``sram_1r1w_64x64`` side by side, half 0 holding bits 63:0 and half 1 bits
127:64, and its macro number is ``2b+h`` (the number that BIST status
reports). Each bank has one read and one write port, and all their inputs come
from registers.

Luma block (x, y) goes to bank ``(x + 2y) mod 8``, with the above row as
y = -1. Both blocks of every luma edge then fall in different banks, the left
MB edge included, because the left neighbour's block (3, y) is in bank
``(3 + 2y) mod 8``. This follows the memory interlacing of "A High-Throughput
HEVC Deblocking Filter VLSI Architecture for 8kx4k Application", Section
III.B. Chroma takes the banks of this table, which keeps both blocks of each
chroma edge apart and gives all banks the same load.

.. list-table::
   :header-rows: 1

   * - chroma block
     - (0,0)
     - (1,0)
     - (0,1)
     - (1,1)
     - (0,-1)
     - (1,-1)
   * - Cb bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Cr bank
     - 6
     - 7
     - 4
     - 5
     - 2
     - 3

A context owns four slots in each bank. The word address is
``4*ctx + k``, where k is the rank of the slot number among the bank's four
slots. The last column counts the filter reads of those slots per MB, to
which the four output reads add.

.. list-table::
   :header-rows: 1

   * - bank
     - rank 0
     - rank 1
     - rank 2
     - rank 3
     - filter reads
   * - 0
     - 0 luma (0,0)
     - 14 luma (2,3)
     - 16 Cb (0,0)
     - 26 above luma (2,-1)
     - 4 + 3 + 4 + 1
   * - 1
     - 1 luma (1,0)
     - 15 luma (3,3)
     - 17 Cb (1,0)
     - 27 above luma (3,-1)
     - 4 + 3 + 4 + 1
   * - 2
     - 2 luma (2,0)
     - 4 luma (0,1)
     - 18 Cb (0,1)
     - 30 above Cr (0,-1)
     - 4 + 4 + 3 + 1
   * - 3
     - 3 luma (3,0)
     - 5 luma (1,1)
     - 19 Cb (1,1)
     - 31 above Cr (1,-1)
     - 4 + 4 + 3 + 1
   * - 4
     - 6 luma (2,1)
     - 8 luma (0,2)
     - 22 Cr (0,1)
     - 28 above Cb (0,-1)
     - 4 + 4 + 3 + 1
   * - 5
     - 7 luma (3,1)
     - 9 luma (1,2)
     - 23 Cr (1,1)
     - 29 above Cb (1,-1)
     - 4 + 4 + 3 + 1
   * - 6
     - 10 luma (2,2)
     - 12 luma (0,3)
     - 20 Cr (0,0)
     - 24 above luma (0,-1)
     - 4 + 3 + 4 + 1
   * - 7
     - 11 luma (3,2)
     - 13 luma (1,3)
     - 21 Cr (1,0)
     - 25 above luma (1,-1)
     - 4 + 3 + 4 + 1

Each bank therefore carries 12 filter reads and 4 output reads per MB, and
12 filter writes and 4 input or above writes. A plain chroma offset instead
loads two banks to 19 reads and 19 writes per MB, which leaves four units one
spare cycle in 20.

Edges and edge order
~~~~~~~~~~~~~~~~~~~~

An MB owns the 48 edge segments whose q0 side it holds: luma V0 to V3 and H0
to H3 with four segments each, and Cb and Cr V0, V1, H0 and H1 with two
segments each. V0 takes P from block (3, y) of the left MB's context (chroma
(1, y)), and H0 takes P from the context's above slot. The standard's MB
order fixes the sequence of edges on each block by its position.

.. list-table::
   :header-rows: 1

   * - block position
     - edge order
   * - x < 3
     - left, right, top, bottom
   * - x = 3, y < 3
     - left, top, bottom, right (the right edge is V0 of the next MB)
   * - x = 3, y = 3
     - left, top, right, bottom (the bottom edge is H0 of the next row)
   * - above slot
     - bottom only

Chroma column 0 follows the first row and chroma column 1 the luma x = 3 rows,
with chroma row 1 in place of y = 3. The bottom edge of a row-3 block belongs
to the next row's engine, so for this engine such a block is final once every
earlier edge of its order is done.

Scoreboard
~~~~~~~~~~

``eng_scoreboard`` keeps three fields per block slot:

- ``present``, set when the input or the above fetch writes the block
- ``cnt``, the number of edges of its order done or skipped (0 to 4)
- ``busy``, set while an edge on the block is in flight

An edge is ready when both blocks are present, neither is busy, and each
block's ``cnt`` equals the edge's place in that block's order. Issue sets
``busy`` on both blocks, and the write of the results clears it and advances
``cnt``.

Picture edges are skipped in their turn. When a present, idle block's next
edge is the left edge of column 0, the top edge of row 0, the right edge of
the last column or the bottom edge of the last row, its ``cnt`` advances
without an issue. Every other edge is issued in its turn between two blocks
that exist, with bS 0 when the header says 0. The filter then passes the
samples through, and the edge is written back and counted like any other.
No edge is counted as applied when a block is written, because a header that
disables filtering across a slice boundary in mid-row arrives after the left
MB's blocks are already in the store.

The left edge of an MB does not wait for the MB's own above blocks, because
block (0, y) takes its left edge first. The left MB's right column becomes
final only after that MB's horizontal edges.

A block is final when ``cnt`` has passed every edge of its order that this
engine filters, and a context is freed when all its blocks have left.

Issue
~~~~~

Stage IS serves one row slot per cycle in fixed round robin (slot = cycle mod
4). From that slot's two oldest MBs (an MB and its left neighbour, whose tail
edges may still be pending) it issues up to ``FILTER_UNITS`` ready edges whose
``2 * FILTER_UNITS`` reads fall in different banks. The choice comes from a
fixed table of bank-compatible groups, each of which uses a bank at most
once, so any subset of a group can issue together. In each turn IS takes the
first group with a ready edge (older MB first, then table order) and issues
up to ``FILTER_UNITS`` of its ready edges.

.. list-table::
   :header-rows: 1

   * - group
     - edges
   * - 1 to 4
     - luma V0, V1, V2, V3, segments y = 0 to 3
   * - 5
     - H0 x0, H0 x1, H1 x2, H1 x3
   * - 6
     - H0 x2, H0 x3, H2 x2, H2 x3
   * - 7
     - H1 x0, H1 x1, H3 x0, H3 x1
   * - 8
     - H2 x0, H2 x1, H3 x2, H3 x3
   * - 9
     - Cb V0 y0, Cb V0 y1, Cr V0 y0, Cr V0 y1
   * - 10
     - Cb V1 y0, Cb V1 y1, Cr V1 y0, Cr V1 y1
   * - 11
     - Cb H0 x0, Cb H0 x1, Cr H0 x0, Cr H0 x1
   * - 12
     - Cb H1 x0, Cb H1 x1, Cr H1 x0, Cr H1 x1

The table was the starting rule, and it stays because two units meet the
throughput requirement with it (see `Throughput`_).

Issue reserves the read ports of the banks that the issued edges read for
cycle IS+1 and the write ports of the banks that they write for cycle IS+6.
The ports that remain go to the other clients in this order:

.. list-table::
   :header-rows: 1

   * - port
     - priority
   * - bank read
     - issued edges, then output reads
   * - bank write
     - filter results (reserved at issue), then above-row responses, then
       input blocks

Filter unit
~~~~~~~~~~~

``eng_read_xbar`` routes the eight bank read ports to the P and Q operands of
each filter unit and transposes the blocks of horizontal edges, which is the
switching matrix of the same paper, Section III.D. Each ``dbf_filter_unit``
then filters four lines per cycle: luma normal (bS 1 to 3), luma strong (bS 4)
and chroma. Line l holds sample i of P at bits ``8*(4l+i)+7 : 8*(4l+i)`` of
the P operand, with i = 0 nearest the edge, and Q alike. A vertical edge's
line l is block row l and a horizontal edge's is block column l. bS is applied
as given, and chroma takes bS per line as *Dillon-DBF interface*
states. indexA and indexB come from the rounded mean QP of the two sides, with
the left MB's QP on the left edge and ``qp_above`` on the top edge.
``eng_write_xbar`` undoes the transpose and returns both results to their
banks.

Input, above client and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``eng_input`` registers ``pix_`` beats at the port and passes them through
  a small FIFO to the bank write ports. ``pix_ready`` is registered and counts
  the FIFO's free entries. Contexts are allocated as a ring per row slot. A
  header takes the next context of its slot's ring and is held while that
  context is still in use, while ``cfg_enable`` is low, while
  ``bist_active`` is high, or while its ``pic_id`` differs from
  ``cfg_pic_id``. The 12 pixel beats write their block pairs, which always
  fall in two different banks, into free write slots.
- The above client keeps one ``ar_rd_`` request per context (row, column,
  tag = context) for every MB after row 0, in a 16-entry FIFO, and sends
  them in allocation order, so a header never waits for the read path. The
  8 response beats enter an eight-entry FIFO from the port and write the
  above slots. A read leaves only while that FIFO has room for its beats
  besides those still owed to earlier reads, so responses are always
  accepted.
- ``eng_output`` reads final pairs, both blocks in one cycle where both read
  ports are free, and sends ``wb_`` beats through a FIFO that grants reads
  only against free entries. Own pairs other than the bottom ones and the
  above pairs (6, 7, 9 and 11 of MB (r-1, c)) leave on ``wb_``. Bottom blocks
  leave on ``ar_wr_`` as 8 consecutive beats in block order once all 8 are
  final, and on ``wb_`` in the last row. A two-pair FIFO drives ``ar_wr_``
  from its head, low block first.
- The bottom writes of one row slot leave in allocation order, so a row's
  writes go in column order and the first write of a new row in the slot
  goes only after the old row's last column. ``ar_wr_`` carries no
  last-column flag, so this order is what lets the arbiter hand an entry to
  the new row (see `Arbiter`_). Each context owes its above-row
  write from its allocation until the slot's write pointer has passed it,
  by a burst or, in the last row, by a skip. The pointer waits at a context
  that owes nothing, because that context is the next to be allocated. An
  assertion checks that no context is allocated while it still owes a
  write.
- Every engine port is registered at the boundary, inputs into flops first
  and outputs straight from flops, because the port budgets leave no room for
  logic before the first flop.

Issue loop
----------

The loop from an edge's issue to the issue of an edge that needs its result
is 8 cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - IS
     - edge descriptor registered per unit: valid, P and Q bank and address,
       direction, component, bS per line, indexA and indexB
   * - 1
     - RA
     - read addresses from registers through the BIST mux, latched by the
       macros
   * - 2
     - RD
     - macro read (218 ps typical), test bypass mux, read crossbar and
       transpose, registered
   * - 3
     - F1
     - alpha, beta and bS decisions, normal-filter delta
   * - 4
     - F2
     - filtered samples, clipping and select, registered
   * - 5
     - WX
     - inverse transpose and write crossbar, merged with input and above
       writes, registered per bank
   * - 6
     - WR, PREP
     - write data through the BIST mux, latched by the macros. The
       scoreboard clears ``busy`` and advances ``cnt``, and the slot whose
       turn is two cycles ahead is prepared with this write-back merged in.
       Its ready edges and first group per context are registered.
   * - 7
     - SEL
     - choice among the registered candidates, oldest context first,
       registered
   * - 8
     - IS
     - the dependent edge issues in the slot's next turn

Data alone would allow the dependent issue in cycle 6, whose read is latched
one edge after the write. Preparation and selection take the two cycles that
remain. Results write back 6 cycles after issue and a row slot has its turn
every 4 cycles, so a dependent edge issues 8 cycles after its predecessor,
exactly the requirement's limit with no spare cycle. Blocks written by the
input or the above fetch during preparation wait for the slot's next turn.
Nothing more can be added to the loop: the filter keeps its two stages, and
RA, RD and WR must reach the far macro columns within one cycle each, without
a wire stage. Assertions in the engine check that every issue writes back
exactly 6 cycles later and that every slot gets its turn every 4 cycles.

Throughput
----------

An MB has 48 four-line edge segments, 32 luma and 16 chroma. The engine must
sustain one MB per ``48 / FILTER_UNITS + 8`` cycles, which is 20 cycles at
four units. The rate holds for the encoder's wavefront order (*Dillon-DBF
interface*, Delivery order). Other orders that keep the delivery rules are
only guaranteed to make progress.

- Filter issue. At most ``FILTER_UNITS`` edges issue per cycle, so an MB
  needs at least 48 / 4 = 12 cycles.
- Bank slots. In 20 cycles the eight banks offer 160 read and 160 write
  slots. Filtering takes 96 reads and 96 writes, writeback and above-row
  output 32 reads (24 own and 8 above blocks), and input and the above fetch
  32 writes. That is 128 of 160 on each side, or 80%, and the bank ports
  alone allow one MB per 128 / 8 = 16 cycles.
- Chain. The longest chain of dependent edges in one row is six edges per
  MB: V0 to V3 of block row 0, H0 and H1 of column 3, then the next MB's V0.
  At an 8-cycle loop a row takes at least 48 cycles per MB, and four
  interleaved rows give 12 cycles per MB.

.. list-table::
   :header-rows: 1

   * - ``FILTER_UNITS``
     - required
     - filter issue
     - bank ports
     - chain
     - bank slots used at the required rate
   * - 4
     - 20
     - 12
     - 16
     - 12
     - 80%
   * - 3
     - 24
     - 16
     - 16
     - 12
     - 67%
   * - 2
     - 32
     - 24
     - 16
     - 12
     - 50%

At four units the bank ports bind, at 16 cycles against 20. At two units
filter issue binds, at 24 cycles against 32. The measured figure is the
workload run's ``mb_cycles``, the slowest engine's steady-state cycles per MB,
beside the ID register's ``filter_units``.

.. list-table::
   :header-rows: 1

   * - run
     - ``FILTER_UNITS``
     - cycles per MB
     - required
   * - cluster testbench, workload run under sign-off, commit ``27d4082``
     - 2
     - 25.3
     - 32
   * - engine bench, 16 x 16 picture, engine RTL of commit ``f46b67a``
     - 2
     - 26.5
     - 32
   * - engine bench, engine RTL of commit ``f46b67a``
     - 3
     - 26.6
     - 24
   * - engine bench, 96 x 16 wavefront run, engines 0 to 3, commit ``8335b4e``
     - 2
     - 24.0
     - 32
   * - engine bench, 96 x 16 wavefront run, engines 0 to 3, commit ``8335b4e``
     - 3
     - 24.0
     - 24
   * - engine bench, 96 x 16 wavefront run, engines 0 to 3, commit ``8335b4e``
     - 4
     - 19.20, 20.00, 20.00, 20.00
     - 20

A writeback read needs both banks of its pair free of filter reads in the
same cycle, and in the wavefront run no pair is free in about a third of
the cycles. Above two units the engine therefore grants up to two
writeback reads a cycle, on different lanes, and counts a pixel buffer
entry as free in the cycle that it is released. At two units neither is
built, and the netlist is the same as without them.

Response beats reach the above slots in the cycle after they are taken at
the port. At four units that leaves engines 1 to 3 at their limit of 20
cycles per MB, where a port register in front of the response FIFO gave
19.48. The register cost 135 flops, and four units are not built.

Three units give no gain over two. A group holds four edges, which three
units issue as three and then one, so a group still takes two turns as it
does at two units. Three units therefore meet their own requirement of 24
cycles per MB with no margin.

Filter units and size
---------------------

The first synthesis (commit ``afeb562``) was run at four filter units. The
engine came out at 71,515 to 75,575 cells with 13,778 flops, and the top at
52,792 cells with the engines as boxes, which would put the cluster near
350,000 synthesized cells before placement adds its buffers and taps. Two
units bring it nearest the specification's size, about 185,000 placed
instances at two filter units (estimate), and two is the least that
``FILTER_UNITS`` allows. Three units are ruled out as well, because they give
no throughput over two (see `Throughput`_).
``FILTER_UNITS`` is therefore 2.

.. list-table::
   :header-rows: 1

   * - level
     - four units (commit ``afeb562``)
     - two units, synthesized
     - two units, placed (run 2)
   * - ``dbf_engine``
     - 71,515 to 75,575 cells, 13,778 flops
     - 56,328 cells, 13,364 registers (commit ``e99f59c``)
     - 66,852 instances, 3,634 of them taps
   * - ``dbf_cluster`` top
     - 52,792 cells
     - 55,917 cells, 16,462 registers (commit ``21c22bb``)
     - 119,461 instances, 17,926 of them taps
   * - cluster
     - near 350,000
     - 281,229
     - 386,869

Placement adds about a fifth to the engine (taps, port buffers and repair)
and more than doubles the top, whose wide buses cross the spine over 200 to
400 um and are buffered for slew and delay. The placed count is therefore
above the specification's estimate of about 185,000 at two filter units,
the smallest that ``FILTER_UNITS`` allows.

The engine's control logic (everything but the filter units and their
crossbar ports) came to about 38,700 cells at four units, about 2.5 times the
plan's 15,000, and the top to about twice its 25,000. The difference is
recorded as row R17 of *Design review*. It changes no architecture.

Top data flow
-------------

Above-row store
~~~~~~~~~~~~~~~

The store keeps the 8 bottom blocks (4 luma, 2 Cb and 2 Cr) of 512 MB columns
in 16 ``sram_1rw_256x128``, 4,096 words of 128 bits. Bottom block k of column
c is in macro ``2k + (c mod 2)`` at address ``c div 2``, so that the read of
column c and the write of column c+1 by the row above fall in different
macros. Each macro serves one access per cycle. It sees one write and one
read for every two MBs that the cluster filters, about 20% of its cycles at
the required rate.

Arbiter
~~~~~~~

The arbiter keeps one entry for each of the 16 row slots (slot ``r mod 16``):
valid, the picture row it holds and the last column that row has written. The
write of block 7 of MB (r, c) sets entry ``r mod 16`` to row r, column c. A
read of column c for row r is granted when entry ``(r-1) mod 16`` holds row
r-1 and has written column c, or holds a later row, which has then written
every column. Row 0 reads nothing. Keeping the row number in the entry is
what separates row r-1 from row r+15, which share the slot. All entries are
cleared at the picture barrier.

An entry takes a new row only after its old row has written its last column.
The arbiter cannot see this, because ``ar_wr_`` carries no last-column flag.
It follows from the engine's write order of `Input, above client and
output`_ together with delivery rule 3. The arbiter applies every write when
it arrives and never holds one, because a held write would stop the in-order
write path behind it.

Reads and writes have separate paths with their own backpressure, so a write
is accepted while any read waits for its grant. Reads are granted in request
order on each engine's path, and eight response beats follow in block order.
Where a write and a read meet on one macro the write goes first, and between
engines the order is round robin. An engine reads column c for row r before
it writes column c for row r, so every read returns the data of row r-1.

Register stages
~~~~~~~~~~~~~~~

- Each engine's write, read-request and response paths are valid/ready and
  registered at both ends and once in the spine. The engine's own port
  registers are the third stage.
- Each engine's BIST command bus passes three register stages from its
  sequencer.
- The writeback stage is a two-entry skid buffer per engine next to its south
  pins, so that ``wb<e>_`` ports come from flops.
- ``rst_n`` passes ``dbf_sync2`` and then one register per engine.
- Each SRAM pair has a register stage of its own next to it, on the macro
  side of the long wires from the arbiter. Each engine's ``sts_`` and
  ``cfg_`` signals pass a register stage at its south pins.

The last two stages follow run 1, where the central store reached all 16
SRAMs over 500 to 700 um and the picture barrier sat 567 um from engine 3
(row R14 of *Design review*). A 680 ps cycle carries about 350 um of
repeated wire at SS. The arbiter's reservations and credits count the added
cycles, and the picture barrier sees each engine's status one cycle later.

Registers, BIST and TAP
~~~~~~~~~~~~~~~~~~~~~~~

- The AHB-Lite slave runs on ``hclk``. A ``clk`` register access crosses by
  request and acknowledge, with ``dbf_sync2`` on each control bit. The slave
  raises a new request only while the synchronized acknowledge is low, so
  that a handshake left open by ``hresetn`` cannot complete the next access.
  A synchronized copy of the ``clk`` reset state gives the ERROR response of
  *Dillon-DBF interface*.
- One March C- sequencer per engine (64 words) and one for the top macros (256
  words) run at ``clk``: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  down(r1,w0), up(r0), which is 10N operations. Each macro's collar compares
  the read data after the read and keeps a sticky fail flag, so 80 flags come
  back. An engine collar sets its flag one cycle after the read. The store's
  collars compare 128 bits in eight registered groups and set the flag two
  cycles after the read, because one compare of the whole word missed the
  period at placement.
- The TAP runs on ``tck`` with ``trst_n`` as its asynchronous reset. Its
  4-bit instruction register selects IDCODE, BYPASS, BIST_CTRL and
  BIST_STATUS. ``start`` crosses to ``clk`` as a level request that stays
  high until its acknowledge returns, each through ``dbf_sync2``. The
  ``clk`` side clears ``done`` a cycle before it raises the acknowledge, and
  ``done`` returns through ``dbf_sync2``. The fail flags are held data,
  sampled once at the first falling ``tck`` edge that sees ``done``, and
  BIST_STATUS reads them only together with that ``done``.
- The ID register's bits 3:0 hold ``FILTER_UNITS``.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - count
     - size (um)
     - pins
     - wrapper
   * - bank half
     - ``fakeregfile_64x64``
     - 64 (16 per engine)
     - 8.36 x 28.0
     - 1R1W, west edge, M4
     - ``sram_1r1w_64x64``
   * - above row
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - 1RW, west edge, M4
     - ``sram_1rw_256x128``

Both views are typical only (0.7 V, 25 C), so the macros carry a 10% derate
and figures that rest on them are estimates. The kit's model of the
register file has other ports than its LEF, so the project writes behavioural
models with the LEF's pins. The write mask is tied high, because every write
is a whole word.

Each wrapper contains three parts:

- The BIST mux selects the sequencer's address, enable and data while
  ``bist_active`` is high. It lengthens each macro input path by one mux.
- The collar compares read data against the expected value (inverted for a
  marked macro) and keeps the fail flag until ``bist_clear``.
- The test bypass drives the read data with a copy of the write data while
  ``test_mode`` is high. Macro contents are unknown at scan capture, so
  without the bypass the read crossbar and the above-row response path could
  not be tested by scan, and BIST compares ahead of them.

The two wrappers take the copy differently, because their write registers sit
in different places.

- In the engine the bank write registers are in ``eng_bank_ports``, and the
  read data goes back to the crossbar in the centre. Taking the write data
  itself made a capture path from those registers out to the macro and back
  into the crossbar in one cycle, which missed setup at SS by 36.2 ps (run 4).
  Each ``sram_1r1w_64x64`` therefore registers the write data in 64 flops of
  its own, which launch at the clock edge as the macro's read data does. A
  ``dbf_clock_gate`` clocks them, so they never toggle in functional
  operation, and they become scan flops like the rest. The gate's enable is
  ``test_mode`` delayed by one register (``bypass_enable``). Case analysis
  holds the port itself in functional timing, which would leave the copy
  unclocked there, and the clock tree, which is built in that mode, would
  not balance it. ``test_mode`` is static, so the delay costs nothing, and
  like the copy the enable register is a scan flop that each pattern loads.
  This adds 1,040 flops, 16 clock gates and 2,379 cells in all to each
  engine, and the engine's core grows from 200.7 to 207.8 um wide (run 5).
- In the above-row store the pair stage holds the macro's write register and
  its read register side by side next to the macro, so the capture path is
  one mux between neighbouring registers and is far shorter than the
  functional read. ``sram_1rw_256x128`` keeps the plain mux on its write data
  and adds no flop.

In both, the functional read passes one 2:1 mux per bit, which is counted in
the RD and above-row read budgets below (rows R15 and R18 of
*Design review*).

Each macro input needs 50 ps of hold at all corners. The macros' clock pins
are tapped 20 to 30 ps earlier than the registers around them, so that this
hold is met without a buffer on each of the 1,248 timed engine macro inputs
(78 per macro, the write mask being tied) and the 2,208 top macro inputs, and
the read paths gain the same time. The macro input paths lose that time at
setup, which they can afford because each starts at a register and passes one
mux.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk``
     - 680 ps (1.47 GHz)
     - engines, above-row store, arbiter, BIST, writeback, ``clk`` registers
   * - ``hclk``
     - 2.0 ns
     - AHB-Lite slave and ``hclk`` registers
   * - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous to each other. Each crossing passes a
``dbf_sync2`` or is held data qualified by one.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
     - timed
   * - func
     - 680 ps
     - 2 ns
     - 20 ns
     - 0
     - 0
     - mission paths, TAP held in reset
   * - shift
     - 10 ns
     - 10 ns
     - 20 ns
     - 1
     - 1
     - chains and lockup latches, hold at SS and FF
   * - capture
     - 680 ps
     - 2 ns
     - 20 ns
     - 1
     - 0
     - at-speed capture
   * - bist
     - 680 ps
     - 2 ns
     - 20 ns
     - 0
     - 0
     - BIST paths, BIST select held
   * - jtag
     - 680 ps
     - 2 ns
     - 20 ns
     - 0
     - 0
     - TAP, ``tdo`` on the falling edge, TAP crossings

The engine has no ``tck`` logic and has the first four modes.

No ASAP7 scan flop has an asynchronous reset, so every reset inside the
cluster acts synchronously except the TAP's.

.. list-table::
   :header-rows: 1

   * - reset
     - at the pin
     - inside
     - resets
   * - ``rst_n``
     - asynchronous
     - ``dbf_sync2``, then one register per engine, which drives the
       engine's ``rst`` (active high)
     - all ``clk`` logic
   * - ``hresetn``
     - asserted at any time, released synchronously to ``hclk``
     - two flops, q1 then q2, with the slave in reset while both hold 0
     - AHB-Lite slave, ``CTRL``, ``SCRATCH``
   * - ``trst_n``
     - asynchronous
     - clears the TAP flops directly
     - TAP

Inside the engine the handshake flops (``pix_ready``, ``ar_rsp_ready`` and
the output valids) are reset by ``rst`` itself, and the rest of the engine by
a copy of ``rst`` registered one cycle later. A beat taken at the first edge
at which ``rst`` is high therefore lands in logic that is not yet in reset,
and no ready rises before the rest of the engine has left reset. Every beat
that the engine accepts is accepted by logic out of reset. From about three
cycles after the engine's ``rst`` falls, ``pix_ready`` can rise for a
presented header. At the die pin, ``pix<e>_ready`` comes from the pixel
slice, which has a reset copy of its own with the engine's timing, so it rises
with the engine's ``rst`` falling.

``hresetn`` is sampled by two flops, q1 then q2, and the slave is in reset
while ``hresetn``, q1 and q2 all hold 0. An asynchronous assertion can leave
q1 metastable for a cycle, but q2 still holds 1 then and masks it, so no
slave flop sees a metastable reset and every flop of the slave enters reset
in the same cycle. The release is synchronous to ``hclk`` and takes effect
at the first edge that samples ``hresetn`` high, which is the edge that
samples the address phase of a transfer in the first ``hclk`` cycle after
the release, so that transfer is accepted. ``hresetn`` must be held low for
at least three ``hclk`` rising edges: the slave's flops are reset at the
third. What a reset of one domain alone does at the ports is given in
*Dillon-DBF interface*.

Test
----

Scan
~~~~

Every flop outside the TAP is a scan flop (SDFH, whose QN output inverts the
chain). The TAP stays off the chains because it must keep control during
test and its ``trst_n`` flops have no scan twin. The TAP-driven simulation
covers it.

- Each engine has 8 chains, stitched in placement order from ``scan_in`` on
  its west edge to ``scan_out`` on its east edge, balanced within 2%, each
  ending in a DLLx1 lockup latch.
- Each of the 8 top chains runs ``scan_in[k]``, a head segment ending in a
  lockup latch, chain k of engines 0 to 3, a tail segment back along the
  spine, and ``scan_out[k]``. Every top chain holds the same four engine
  chains, so balancing the head and tail segments balances the top chains
  within 2%.
- A lockup latch therefore sits at all five partition crossings of a chain
  (head to engine 0, engine to engine three times, engine 3 to tail), and
  wherever a top segment passes between ``clk`` and ``hclk`` flops.
- Clock gates are ICG cells whose SE pin is ``scan_en``.
- Shift runs at 100 MHz and its hold closes at SS and FF.

Run 1 stitched the four-unit netlists as planned.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - spread
   * - ``dbf_engine``
     - 8, each ending in a lockup latch
     - 1,722 to 1,723
     - 0.06%
   * - ``dbf_cluster``
     - 8, a lockup latch at each of the five partition crossings
     - 8,186 to 8,187
     - 0.01%

At 100 MHz the longest cluster chain of run 1 shifts in about 82 us per
pattern. The two-unit netlist has fewer flops, so its chains are shorter,
and run 2 gives their lengths.

Memory BIST
~~~~~~~~~~~

BIST runs March C- at ``clk`` on all 80 macros in parallel. The 64-word
macros finish in 640 cycles and the 256-word macros in 2,560. A run is
started and read through the TAP, and the TAP-driven simulation of the final
netlist must pass within 50,000 ``clk`` cycles. One ``tck`` cycle is 29.4
``clk`` cycles, and the sequence needs about 480 ``tck`` cycles (estimate).

.. list-table::
   :header-rows: 1

   * - step
     - ``tck`` cycles
   * - Test-Logic-Reset and IDCODE read (32 bits)
     - 43
   * - BIST_CTRL instruction and 9-bit start
     - 24
   * - wait for 2,560 ``clk`` cycles and the synchronizers
     - 89
   * - BIST_STATUS instruction and 82-bit read
     - 97
   * - second run with ``inject`` set, read back
     - 210
   * - BYPASS check
     - 16

That is about 14,000 ``clk`` cycles, under a third of the bound.

Floorplan
---------

The outline is derived from the synthesized area by the rules below. The
figures are those of run 8, which placed the netlists of commit ``ebc0d23``
with the registered scan bypass, and they are the outline of the RTL freeze
(see the README). Run 2 had given engines of 200.448 x 115.560 um in an
838.080 x 279.180 um die before the bypass added 1,040 flops to each engine.
Run 1 had placed the four-unit netlists in a 967.7 x 322.4 um die, and the
plan's first outline, engines of 156 x 113 um in a 665 x 222 um die, rested
on the estimate of 65,000 instances.

Engine
~~~~~~

- Cells. Synthesis gave 9,002 um2 of standard cells, the scan flop swap adds
  1,050 um2 and the taps an estimated 129 um2, so 10,181 um2 in all.
- Macros. 16 x 8.36 x 28.0 um = 3,745 um2.
- Core. At 58% utilization, (10,181 + 3,745) / 0.58 = 24,010 um2.
- Height. The 16 macros stand in four columns of four, 4 x 28.0 = 112 um. A
  2.16 um band of rows under them takes the scan pins and a 1.08 um band
  lies above them, and the sum is rounded up to an even number of rows, so
  the engine is 115.560 um high.
- Width. 24,010 / 115.56 = 207.77 um, rounded up to four sites, so the
  engine is 207.792 x 115.560 um at 58.0%.

The RTL repairs of the above client (one read request per context and
eight response entries) grew the sizing area to 10,649 um2, and the engine
to 214.920 um wide (run 22). Shared clock gates, the above-row write FIFO
driving its port, and response beats written straight into their FIFO
bring it to 8,911 + 1,098 + 128 = 10,137 um2, so the engine is
207.144 x 115.560 um at 58.0% (run 24).

The specification's 58% is this sizing figure, and it is measured where the
outline was sized: on the placed engine before the clock tree, as standard
cells after the scan swap, taps and macros over the core area. Placement
adds port buffers, tie cells and timing buffers, so the placed engine is
held from 57% to 61%, and it reads 60.0% (run 15). The clock tree, timing
repair and hold buffers come after that point, and the routed engine reads
61.6% (run 15; 63.0% in run 9). The outline does not grow for them.

Two macro columns stand near the west edge and two near the east edge. West
macros are flipped (MY) so that all pin edges face the centre. A bank is the
two macros stacked in one column. A 12 um channel between the outer and inner
column of each side holds the outer macros' bank registers and wrappers. The
four columns and two channels take 57.4 um, which leaves about 150 um in the
centre for the crossbars and filter units. ``eng_input`` runs under the north
edge, and ``eng_output`` and the above-row client run along the south edge.

Engine pins are on M5 on the north and south edges and on M4 on the west and
east edges. The north edge holds the 258 ``pix_`` pins. The south edge holds
the ``wb_``, ``ar_``, ``bist_``, ``cfg_`` and ``sts_`` pins, 647 in all, with
``clk``, ``rst``, ``scan_en`` and ``test_mode`` at its centre. ``scan_in`` is
on the west edge and ``scan_out`` on the east.

Engine clock
~~~~~~~~~~~~

``clk`` enters at the south centre and drives one tree of SLVT buffers
(BUFx4 to BUFx16f). Synthesis gives every clock gate an ICGx1, which needed
a buffer of its own to drive its registers, so the gated branches set the
depth of the whole tree. Before the tree is built every gate becomes an
``ICGx2_ASAP7_75t_SL``, which drives its registers itself. Synthesis lets
up to 64 registers share one gate in the engine. Left to six or seven a
gate, the engine had 1,291 gates, and at 64 it has 176 (run 24).
SLVT delay also varies less between corners than LVT, and the 5% derates act
on the whole latency at both levels, so a short tree buys window on every
path that counts from the mean clock arrival (the pixel inputs inside the
engine, and the engine pins at the top).

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (LVT tree, ICGx1)
     - run 15, before the taps were spread
   * - insertion delay, ``clk`` pin to mean register, SS / FF (engine views)
     - 212.4 / 128.0 ps
     - 162.6 / 109.1 ps
   * - mean arrival with the port's driver, SS / FF (sign-off)
     - 256.3 ps at SS
     - 180.8 / 116.8 ps
   * - cells from the pin to a register
     - 6 to 7
     - 5 to 6
   * - tree buffers
     - 2,113
     - 430
   * - skew (sign-off)
     - 51.3 ps
     - 43.4 ps

The register files' clock pins come off the tree before it is built and hang
on it again afterwards, aimed 25 ps ahead of the mean of their launch
registers (18.0 to 34.3 ps at SS and 12.3 to 22.9 ps at FF in run 15). A
tap buffer sits beside the driver of a tree net and a BUFx12f beside the
macro. The two clock pins load that buffer with 50 fF, which a
BUFx4 drove in 158 ps at SS, and the far macros then lagged the shorter tree
by up to 18 ps. Each tap stands 8 um from its tree net's driver, towards its
macro. Nine taps beside the root buffer drew 1.02% of static drop on VSS
there, against the engine's 0.8%.

The registers that capture the pixel inputs are clocked early in groups of
16 along the north edge. Each group gets a buffer beside it, tapped up to
three levels above its leaf and sized for a lead of 24 ps at SS and 15 ps
at FF over the mean of all registers on placement estimates, and of 26 and
15 ps on the extracted wires at the ECO. No register of a group may lead
the mean by more than 28 ps at either corner, against the 34 ps (5% of the
period) that sign-off allows at a port register, because sign-off read the
earliest register about 1 ps further out than the flow's timer. The leads
at the end of run 15 are given below. The top's pixel hold depends on them.

.. list-table::
   :header-rows: 1

   * - corner
     - group means (flow, ECO)
     - earliest register (flow, ECO)
     - port skew (sign-off)
   * - SS
     - 19.4 to 26.0 ps
     - 26.6 ps
     - 25.3 ps
   * - TT
     - not measured
     - not measured
     - 18.6 ps
   * - FF
     - 9.0 to 15.5 ps
     - 16.0 ps
     - 16.0 ps

These are the figures before the macro clock taps were spread. After it the
flow read group means of 21.2 to 27.4 ps at SS and 9.7 to 16.9 ps at FF,
with the earliest register 27.4 ps ahead at SS, and sign-off has not read
that layout.

A leaf whose registers all move to port taps is left with no load. Such
buffers are removed with their nets after the taps and after each repair,
at the tree and at the ECO, so the routed engine has none.

Cluster
~~~~~~~

- North band. The top's buffers for ``pix<e>_`` and the pixel slices (two
  registers a bit, 2,056 in all, with their reset copies) sit in an 8.1 um
  band (8 um rounded up to whole rows) between each die pin and the engine
  pin below it, because sign-off wants a buffer at every switching port and
  no top layer but M7 crosses an engine. The band's registers are clocked
  from a buffer of their own in the band, fed over the engine from the
  engine's leaf (Clocking).
- Engine row. Engines are placed on a 1.728 um pitch common to the sites and
  the M4 to M7 tracks. The engine pitch is the largest multiple of it within
  the engine width plus 10 um, 216.000 um, so the channels are 8.856 um and
  the row takes 4 x 207.144 + 3 x 8.856 = 855.144 um. The rows in the
  channels are cut away, so no cell is placed there. Left open, the middle
  channel drew 3,000 cells of the arbiter's logic, and global routing
  overflowed up it (run 8).
- Spine. The SRAM band holds the 16 SRAMs as eight back-to-back pairs with
  10 um pin channels, at y = 58.56 to 142.56 um. Every engine reaches every
  SRAM through the arbiter, so the pairs are packed about the die's middle,
  four on each side of an 86.4 um gap that holds the arbiter's registers
  (two pin channels and the arbiter region). In run 8, with a 51.84 um gap
  and the middle channel closed, global routing overflowed the vertical
  tracks round the arbiter by 1,663 tracks. The farthest pin channel then
  lies 243 um from the middle, where two pairs under each engine put it
  about 350 um away. The band below the SRAMs holds the writeback stages
  under each engine and the BIST sequencers, and the AHB-Lite, TAP and scan
  logic stand at the west end. Engine signals cross the SRAM band in the
  channels and over the macros on M5 to M7.
- Gap. A 30.24 um band between the engines and the SRAM band holds the
  spine logic that serves the engines' south pins and its wiring. A first
  trial global route with a 4.3 um gap overflowed 4,894 edges.
- Die. The row with at least 5 um to each side edge needs 870.98 um, and a
  3:1 outline of that width is 290.3 um high. The engines' lower edge is
  placed on the 8.64 um grid at y = 172.80 um, the first step that gives
  that height, so the height is 172.80 + 115.56 + 8.1 = 296.46 um and the
  3:1 width, rounded up to the 1.728 um pitch, is 889.920 um. The row then
  starts 13.824 um from the west edge and ends 15.120 um from the east edge,
  and the band under the SRAMs is 58.56 um high. The die is 889.920 x
  296.460 um (3.00:1), 0.264 mm2.

Layers, clock and power
~~~~~~~~~~~~~~~~~~~~~~~

- Layers. Engines route signals on M1 to M6, the top adds M7, and M8 and M9
  carry power only.
- Clock. ``clk`` enters at the south centre. A trunk of BUFx16f buffers
  takes it up to a bar 10.8 um under the engines, splits it at the die's
  middle and again between each pair, with a repeater halfway along each
  long piece, and ends in one leaf under each engine's ``clk`` pin. Each leaf
  drives its engine's pin and a column buffer beside it. The top's own
  registers and clock gates join the column of the nearest leaf, and a tree
  is built below each column buffer. An engine's registers and the top's
  registers under it therefore share the trunk down to the leaf, and below
  it each has a tree of cells of about the same depth: the engine's own
  (162.6 ps at SS and 109.1 ps at FF from its pin, run 15) and the
  column's. Both trees, the trunk and the gates are SLVT cells, whose delay
  leans less on the corner. The trunk
  holds most of the wire, so the balance between the levels moves little
  from SS to FF. Run 13 hung the top's registers on one tree below a fifth
  leaf at the middle of the bar, ten buffers and a gate deep, and padded the
  engines' pins to meet it: the top's mean lay about 520 ps from the port at
  SS, and the balance between the levels moved by 20 ps between SS and FF.
- Column balance. A chain ahead of each column buffer brings each column's
  mean register onto the latest of the column means and the engines'
  register means, and a chain at each engine pin brings the engines'
  registers onto the top's mean. The SRAM clock pins hang on the column
  trees with their early taps, counted from the mean of all their launch
  registers. In run 8, trees below each engine's leaf without such chains
  left the arbiter's registers 92 ps apart.
- Clock gates. Synthesis gives each enable one ICG, which the placer leaves
  near its enable logic, since it does not pull a gate towards the registers
  of its clock output. Before the tree is built, each gate moves to the
  middle of its registers, and a gate whose registers span more than one
  50 um square gets a copy, on the same clock, enable and test enable, for
  each further square (run 10). At the top each gate or copy then drives
  its registers without a tree of its own and is sized for their number
  (ICGx1 up to 3, ICGx2 up to 8, ICGx3 up to 16). After the copies 1,157
  top gates drive 4 registers or fewer, 1,935 drive 5 to 8, and one drives
  16 (run 16). In run 13 the tree builder put a BUFx16f root under every
  gate, 26 ps more on 14,212 of the 16,750 registers behind gates. The
  engines' gates keep their trees, since the bypass gates there clock 64
  registers each.
- Clock gate drive. A copied gate may still drive two registers 40 um
  apart, and an ICGx1 there gave 89.6 ps of clock slew at TT against sign-off's
  60 ps (run 19, 18 pins in the above-row store). The ECO times the clock
  pins on the extracted wires and makes each gate whose registers see over
  75 ps at SS one size larger, up to three times. TT slew is about 0.7 times
  SS slew on these nets, so 75 ps at SS leaves about 8 ps at TT. On the
  layout of this change 33 gates grew, and none was left over the limit.
- Clock layers. The trunk and every tree net above the last buffer route on
  M6 and M7, outside the engines' outlines, and the nets into registers and
  the engines' pins keep the signal layers.
- Engine pins after routing. The routed trunk is slower than its placement
  estimate. The ECO stage measures each engine's offset on the extracted
  wires and takes buffers off the end of its pin chain, or adds copies of the
  last one, to bring it nearest zero at SS and FF.
- Scan enable. The functional SDC holds ``scan_en`` and ``test_mode`` by
  case analysis, and electrical repair passes held nets by, so the moved
  clock gates left the scan enable's nets long (run 11). The ECO repairs
  those two buffer trees alone on the extracted wires, with the case
  analysis lifted.
- TAP reset. ``trst_n`` reaches 227 TAP registers spread from x = 160 to
  740 um, because the held fail flags sit near the collars that they sample
  within one ``clk`` period. Electrical repair strings that net into a chain
  of repeaters from register group to register group, which reached the far
  registers 2.4 ns after the pin against the 2 ns that the constraints allow
  (run 19). The ECO takes those buffers out and builds a tree: the
  registers are grouped by place (k-means, at most 24 a group), a leaf
  buffer stands at each group's centre, and the leaves join the port by a
  Prim-Dijkstra tree (path weight 0.4) whose edges run along x and then
  y. A BUFx12f repeater goes in wherever a net's wire, summed over all its
  branches, reaches 70 um. In run 25 the tree has ten leaves and 27
  buffers. The tree is kept from the later repairs.
- North band clock chains. Each band of pixel slices hangs on its own
  buffer under the engine's leaf, behind a chain of up to six BUFx4 cells.
  On the extracted wires the ECO sets the chain's length and gives each of
  its cells the L, R or SL flavor, whose delays grow by different shares
  from FF to SS (1.86 times for R, 1.70 for L and 1.60 for SL on the
  library's tables), so that a chain reaches two aims at once: the band's
  registers 12 ps later than the top's mean at SS, which is setup margin
  for the pixel ports, and 10 ps earlier at FF, which is hold margin. The
  band's own tree below the chain is made RVT first, since in SLVT its
  delay grows less from FF to SS than the top's tree, and no chain then
  reached both aims (run 24). The data from a pixel port grows by 2.5 to
  3.5 ps from FF to SS for each ps at FF, so one shared aim left the slices
  either a few ps short of setup at SS or of hold at FF (runs 18 to 20).
- Pixel window sizing. After its repair rounds the ECO gives each cell
  between a pixel port and a slice register within 3 ps of failing the size
  (BUFx2 to BUFx4) and flavor that leaves the registers around it the most
  slack at SS and FF on the sign-off extraction. Repair leaves BUFx4 hold
  buffers there, and each picosecond that they add at FF costs about two
  at SS.
- Timing on the sign-off extraction. The router's own extraction splits a
  long straight wire into pieces of about 50 ohms, and the extractor that
  sign-off runs keeps it as one resistor with its capacitance at the ends.
  Over the top's clock trunk, 100 um M6 wires of about 1.2 kohm, that put
  the east columns 9 ps later at FF in sign-off than in the flow (run 20),
  while total resistance and capacitance agreed within 1.3%. The top's
  flow therefore extracts its routed wires with sign-off's extractor,
  in a session of its own on the layout's DEF, wherever it times them: the
  ECO, the stage reports and the flow gate. The ECO's last pass repairs
  setup and hold on that extraction (margins 1 ps) in up to two rounds. The
  engine keeps the router's extraction: it has no wire that long, and its
  sign-off passes with 7 ps at each corner.
- Power. Bumps at 50 um pitch per rail (the VDD and VSS grids offset by 25 um)
  feed M9 straps as wide as the bump pads and M8 straps one strap wider on
  each side (see Top grid over the engines). M7 straps reach the
  engines' M6 straps, which are the engine's power pins: a pair every
  10.8 um over the whole die, and a pair every 2.176 um over the engines
  (see Top grid over the engines). Sign-off takes each bump as the source
  points under its pad. Inside the engine, rails on M1 and M2 and
  straps on M5 and M6 cover the macros' M4 supply stripes. The M5 pairs over
  a macro meet no rail, so a row end beside a macro column more than 2 um
  from a pair gets a pair of its own, and a pair runs beside the ``clk`` pin
  through the macro clock taps.
- North band feed. The band above each engine is fed by one M6 pair (at
  y = 292 um) and the whole-die M7 pairs every 10.8 um. The dense M7 pairs
  over the engines ended at the engine's top edge, and a macro grid may not
  reach over rows. The power stage therefore draws each dense pair on, by
  script, up to the band's M6 strap of its net and joins it there with the
  grid's own M6 to M7 via (291 VDD and 300 VSS straps), so the band's rows
  have a feed every 2.176 um down to the M8 bundles.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - ``clk`` period
     - 680.3 ps at SS, 0.63 V, 100 C
   * - uncertainty
     - 20 ps setup, 8 ps hold, all clocks
   * - derates
     - 5% early and late on cells and nets, 10% on the typical-only macros

Cluster port budgets are the outside delays, counted from the mean clock
arrival at the registers. The inside share is what remains after the
uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - outside
     - inside
     - path inside
   * - ``pix<e>_valid``, ``pix<e>_data``
     - 442 ps (65%)
     - 218 ps
     - die pin, north-band buffer, slice register
   * - ``pix<e>_ready``
     - 442 ps
     - 218 ps
     - slice register, north-band buffer, die pin
   * - ``wb<e>_``
     - 306 ps (45%), in and out
     - 354 ps
     - skid buffer flop at the south pins
   * - AHB-Lite
     - 800 ps of 2 ns
     - 1,180 ps
     - west-end slave
   * - ``tms``, ``tdi``
     - 8 ns (40% of 20 ns)
     - 12 ns
     - TAP
   * - ``tdo``
     - 8 ns from the rising edge
     - 2 ns after the falling edge
     - TAP
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 4 ns (40% of 10 ns)
     - 6 ns
     - head and tail segments

Outside the shift mode, ``scan_in`` is timed against ``hclk``, because every
chain's head begins with ``hclk`` registers, and the other scan ports
against ``clk``.

All port drivers and loads are BUFx4_ASAP7_75t_R and 5 fF.

The engine's port budgets are the project's own and stand in the engine's
SDC. They follow from the top floorplan.

.. list-table::
   :header-rows: 1

   * - engine ports
     - outside, in and out
     - reason
   * - ``pix_``
     - 72% (490 ps), and at least 10 ps for the inputs' hold
     - set when the die pin drove the engine pin through one buffer (442 ps
       plus 48 ps for the buffer and its wire, and at least its delay at FF).
       The slice register now drives the pin with far more room, and the
       engine keeps the budget, so its views stay as signed off
   * - ``rst``, ``wb_``, ``ar_``, ``bist_``, ``cfg_``, ``sts_``
     - 50% (340 ps)
     - register to register with the top's spine, 50 to 150 um away
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 40%
     - as at the top

One north-band buffer with 10 to 15 um of wire adds about 25 to 30 ps at SS,
and we take 48 ps for it. That leaves 680 - 490 - 20 = 170 ps inside the
engine for its port buffer and register.

Pixel window
~~~~~~~~~~~~

The pixel inputs are the hardest ports of the cluster, because the 442 ps
budget and the engine's own port register share one period. Sign-off counts
the budget from the top's mean clock arrival, times the engine by its views,
and gives a path that starts at a port no credit for the clock path that
launch and capture share, so the derates act on both latencies whole. With
these terms:

- L_r, the clock latency of the top's mean register (the budget's
  reference), and L_p that of an engine's ``clk`` pin;
- E, the engine's insertion delay, so that L_r = L_p + E when the levels
  are balanced;
- S_e and H_e, the setup and hold requirements of the engine's view at a
  pixel pin (-114.6 and 181.1 ps at SS, about -75 and 117.9 ps at FF);
- d, the top's path from the die pin to the engine pin,

hold needs L_r(early) + d_min >= L_p(late) + H_e + 8, and setup needs
L_r(late) + 442 + d_max <= 680 - 20 + L_p(early) - S_e. Summed at one
corner, the window is 680 - 442 - 28 - (S_e + H_e) less the early-to-late
spread of both latencies and of d. In run 13 a clock arrival's spread at SS
was 14 to 15% of its latency, the derates and the early and late slews
together, so at SS:

  window = 143.6 - 0.145 (2 L_p + E) - (d_max - d_min) ps

Run 13 had L_p = 321 ps and L_r = 522 ps, which leaves 21.4 ps less the
data spread (16.7 ps was measured on ``pix1_data[46]``).

The window at one corner is not enough, because setup binds at SS and hold
at FF, and a delay moves the two by different amounts. A hold buffer that
adds 1 ps at FF adds 1.6 to 2 ps at SS, and a buffer in the engine's clock
that adds 1 ps at SS adds about 0.6 ps at FF. For each pin, setup at SS plus
1.8 times hold at FF is therefore fixed by the clock plan, and no buffer can
raise it. Each picosecond taken off both L_r and L_p adds about 0.27 ps to
it (0.145 at SS, and 1.8 times about 0.07 at FF). The FF term is an
estimate, because the trunk is mostly wire and keeps more of its SS delay
at FF than the cells do.

With the column trees alone (run 16, variants A to C), setup at SS plus
1.8 times hold at FF still ranged from -17.5 to +12.3 ps over the 1,028
pixel pins, and the worst pin needed about 65 ps off both latencies. Two
more changes took that off:

- SLVT cells for the top's trunk, column buffers, trees and gates, which
  brought the top's mean from about 460 to 397 ps at SS;
- the engine's own tree in SLVT, with its gates driving their registers
  directly, which brought E from 212.4 to 162.6 ps at SS and from 128.0 to
  109.1 ps at FF.

On the extracted top of variant D the sum lies between +7.6 and +36.5 ps
(median +17.2 ps), and the window at SS alone is at least 44 ps. Run 16 then
clocked the engines' registers 6 ps (SS) and 4 ps (FF) after the top's mean,
so that setup at SS could take what hold at FF spared. Its worst pin kept
+3.4 ps in the flow's timer, and sign-off missed setup by 10.0 ps and hold
by 4.6 ps. The flow's timer and sign-off differ by 1 to 5 ps, so centring
could not close it, and each pixel input now enters a register stage.

Pixel slice
~~~~~~~~~~~

Each ``pix<e>_`` port enters a two-entry slice in the north band above its
engine (``top_reg_slice``, 256 data bits and valid). Ready comes from the
slice's own registers, so the die pin keeps valid and ready, and the port
takes up to two beats that wait in the slice where the engine's ready used
to hold them. The slice resets from its own copy of the engine reset, with
the engine's timing, because a reset taken from across the engine made
``pix<e>_ready`` miss its budget by 99.6 ps. The engine's pixel pins are
then timed from register to register, with the common trunk credited, and
have about 320 ps of setup slack at SS.

The port's window now ends at the slice register. With B its clock latency
and M the top's mean, both derated by 5%, setup at SS and hold at FF need

- d_max(SS) <= 680.3 - 442.2 - 20 - setup - (1.05 M - 0.95 B),
- d_min(FF) >= 8 + hold + (1.05 B - 0.95 M),

which left 51 ps of setup at SS plus 1.8 times hold at FF for the path
itself on the extracted top of run 18. A path whose delay is r times as long
at SS as at FF costs (r - 1.8) times its FF delay of that, and the path must
be at least about 40 ps long at FF for hold. In RVT cells r is 2.5 to 3.5
(a BUFx4 took 41.3 ps at SS and 16.0 ps at FF, an AO32x1 47.0 and 13.3), and
the first slice top kept at least -0.6 ps (median +14.5 ps). So:

- the input buffer, the slice's input gates and every hold buffer between a
  pixel port and its registers are SLVT, swapped at the ECO before each
  repair, and hold there is repaired with SLVT buffers;
- the band's registers hang on a buffer of their own in the band, fed from
  the engine's leaf, and are balanced to the top's mean on the extracted
  wires. Under the column trees they came 21 ps after the mean at FF but
  only 7 ps at SS, which costs the sum 31 ps.

A band a few picoseconds early helps the sum, because its clock is mostly
wire and moves less from SS to FF than the data path does, but every band
register must stay within 34 ps of the mean as a port register.

The RD stage and the above-row read are the paths that the test bypass and
the early taps change. Both end in a register.

.. list-table::
   :header-rows: 1

   * - item
     - RD (ps)
     - above-row read (ps)
   * - period
     - 680
     - 680
   * - setup uncertainty
     - -20
     - -20
   * - macro read, 218 ps with 10%
     - -240
     - -240
   * - early macro clock tap, least value
     - +20
     - +20
   * - test bypass mux (estimate)
     - -20
     - -20
   * - register setup and OCV (estimate)
     - -40
     - -40
   * - left for the path
     - 380, read crossbar, transpose and wire to the filter unit
     - 380, response select and wire to the store-end register

Other limits
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - measured by
   * - issue loop
     - 8 cycles or fewer (8 as built)
     - assertions in the engine
   * - throughput
     - ``48 / FILTER_UNITS + 8`` cycles per MB
     - workload run, ``mb_cycles`` and ``filter_units``
   * - static IR drop
     - 3% at 1.25 times the worse load, so 2.4% at the simulated load: 0.8%
       in the engine and 1.6% at the top
     - sign-off at both levels, with a BIST-load variant
   * - clock skew
     - 60 ps within an engine, 120 ps across the cluster, flat
     - project script
   * - hold buffers
     - under 7% of cell area at each level
     - project script
   * - SLVT
     - 28% of cells or fewer
     - project script
   * - utilization
     - 58% in each engine
     - project script
   * - scan balance
     - within 2% at each level
     - project script

The engine and the top drops add, so the 2.4% is shared out between the
levels. The engine gets the smaller share because its straps compete with the
crossbars on M5 and M6, while M8 and M9 carry nothing else.

Power estimate for IR
~~~~~~~~~~~~~~~~~~~~~

The IR limit applies to the worse of two loads: full-rate strong filtering on
every edge, and all 80 macros under BIST. We take 1.2 mW per 1R1W macro and
2.5 mW per 256x128 macro (estimates).

.. list-table::
   :header-rows: 1

   * - load
     - engine
     - top
     - cluster
   * - BIST, macros
     - 16 x 1.2 = 19.2 mW
     - 16 x 2.5 = 40 mW
     - 116.8 mW
   * - full-rate filtering, plan (estimate)
     - about 55 mW
     - about 25 mW
     - about 245 mW
   * - first synthesis, four units, commit ``afeb562`` (estimate)
     - 158 mW
     - 90 mW
     - 722 mW
   * - synthesis, two units, commits ``e99f59c`` and ``21c22bb`` (estimate)
     - 162 mW
     - 86 mW
     - 732 mW
   * - routed engine of commit ``a5a9fe5``, full-rate filtering, sign-off at
       SS with the kit's macro power as well (estimate)
     - 201.8 mW, of which 149.5 mW in macros
     - not run
     - not run
   * - the same engine, BIST, sign-off at SS with the kit's macro power as
       well (estimate)
     - 176.5 mW, of which 148.5 mW in macros
     - not run
     - not run
   * - the same engine, full-rate filtering, sign-off at SS with the macro
       views of commit ``c54ef10`` (estimate)
     - 72.9 mW, of which 20.6 mW in macros
     - not run
     - not run
   * - the same engine, BIST, sign-off at SS with the macro views of commit
       ``c54ef10`` (estimate)
     - 47.3 mW, of which 19.2 mW in macros
     - not run
     - not run

The plan's filtering figure for an engine assumed 12,000 flops at 1.5 fJ per
clock, 65,000 cells at 15% activity and 1 fJ per toggle, and banks near the
BIST figure. The first synthesis replaced it with a power estimate of the
four-unit netlists under random activity, without a clock tree and with the
typical-only macro views, so it is an estimate too. It puts an engine at
about 6 W/mm2 over its run 1 outline (0.158 W on 227.7 x 115.6 um), far above
the 2.5 to 3 W/mm2 that row R8 of *Design review* assumed, and the
cluster at about 2.3 W/mm2 over the run 1 die.

The two-unit netlists give nearly the same figures, because the engine's
control logic and banks dominate its power. Over the run 2 outline an engine
comes to about 7 W/mm2 (0.162 W on 200.4 x 115.6 um) and the cluster to about
3.1 W/mm2 over the 0.234 mm2 die.

The estimates have three consequences for the split:

- Filtering is the worse load for the cluster as a whole and for the top
  grid, which carries the current of all four engines.
- Under BIST the engine's current gathers in its four macro columns, 5.1
  W/mm2 over the macros against 0.7 W/mm2 over the run 1 engine. The M5 and
  M6 straps over the columns are sized for that, and sign-off's BIST-load
  variant checks it.
- The top carries the whole cluster's current on M8 and M9, so its 1.6%
  share is the one at risk, and at the first synthesis's density the
  engine's 0.8% is at risk too. The split is the specification's, so a
  shortfall is met in the grid, with M9 straps as wide as the pads, M8
  straps wider, and M7 straps at each engine's M6 pins.

The grid drawn in run 1 is the plan's grid, built before any synthesized
estimate was checked against the split.

IR drop on the routed engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's power and ir checks on the routed engine built from commit
``a5a9fe5``, with the commands of ``make ir-engine-filter`` and ``make
ir-engine-bist`` and the settings of commit ``c54ef10``. The power figures in
the table above and the drops below come from these runs (run 6, second
pass). They rest on the typical-only register file views, so they are
estimates. The cluster is only placed, so its power and ir checks have not
run.

.. list-table::
   :header-rows: 1

   * - level and load
     - VDD
     - VSS
     - limit
   * - engine, full-rate filtering
     - 1.24% (7.81 mV)
     - 1.19% (7.52 mV)
     - 0.8%
   * - engine, BIST
     - 1.10% (6.94 mV)
     - 1.12% (7.04 mV)
     - 0.8%
   * - cluster, either load
     - not run
     - not run
     - 1.6%

- Sign-off reads copies of the kit's macro Liberty without power, so each
  register file counts the 1.2 mW estimate alone. The kit's view also
  charges about 7.9 mW a macro for its clock pins, and the first pass of
  run 6, which counted both, read 2.73% on VDD and 2.26% on VSS. The 20.6 mW
  of the macros is the 19.2 mW estimate and 1.4 mW of switching on the nets
  that they drive.
- The drop is low over most of the engine. Only 52 of the 141,624 supply
  points of each rail exceed 0.8%, and all of them lie in two places. The
  worst is at the west ends of the rows east of the inner west macro
  column (x 29.9 to 31.7 um), where the macro clock buffers sit beside the
  macros' clock pins. The other is the lowest rows at the south centre
  (x 101.2 to 103.5 um), where the macro clock taps gather by the ``clk``
  pin.
- The worst points are ``_068128_`` at (30.13, 83.97) on VDD and
  ``_068405_`` at (30.13, 84.24) on VSS, both next to
  ``macro_clock_buffer_7``. Away from the two places the drop stays under
  0.72%.
- Filtering is the worse load on both rails. Under BIST the same two places
  exceed the limit (32 points on VDD and 31 on VSS), and the worst point on
  both rails is ``macro_clock_buffer_6`` at (30.11, 55.89) and
  (30.11, 56.16).
- The rows beside the inner west column start at the halo edge (29.8 um),
  but the nearest M5 pair (28.5 um) lies over the macro and misses them, so
  their west ends hang 4.2 um from the pair at 33.9 um. The drop at each
  column's clock buffers follows that distance:

  .. list-table::
     :header-rows: 1

     * - column
       - buffers at x (um)
       - to the nearest M5 pair (um)
       - worst VDD drop
     * - west inner
       - 29.9
       - 4.2
       - 1.24%
     * - west outer
       - 9.6
       - 2.9
       - 0.72%
     * - east inner
       - 170.4
       - 1.3
       - 0.49%
     * - east outer
       - 190.7
       - 0
       - 0.24%

- The 16 macro clock taps fill the lowest five rows between x 102.1 and
  104.3 um, 3 to 4 um from the pair at 98.7 um and up to 2 um from the one
  at 104.1 um, and read up to 1.06% (6.66 mV).
- The figures point to an M5 pair at each row end beside a macro column,
  within about 1 um of the halo, and an added pair through the clock taps
  at the south centre.

Run 9 made that change. The grid script adds an M5 pair 0.27 um inside
every row end that lies more than 2.0 um from a pair, over the rows that end
there only, and a full-height pair in the gap between edge pins nearest the
``clk`` pin. On the engine rebuilt with it, the same commands read:

.. list-table::
   :header-rows: 1

   * - load
     - VDD
     - VSS
     - limit
   * - full-rate filtering
     - 0.76% (4.80 mV)
     - 0.63% (3.94 mV)
     - 0.8%
   * - BIST
     - 0.71% (4.49 mV)
     - 0.64% (4.01 mV)
     - 0.8%

The row ends beside the macros now read 0.32% at most. The worst points
are the macro clock taps in the second row by the ``clk`` pin, which leave
0.04 points of the engine's share.

Top grid over the engines
~~~~~~~~~~~~~~~~~~~~~~~~~

The engines draw about three quarters of the cluster's power (294 of
390.8 mW in run 13), and the top feeds them through one path: the bump pads
on M9, the M8 bundles under the pads, M7, and the engines' M6 straps, which
are their supply pins. With one M7 pair every 10.8 um, about 5% of the
layer for each net, sign-off read 2.52% on VDD and 2.69% on VSS at the top
under the filtering load (run 13), against the top's 1.6%.

We size M7 over the engines from the current of one engine and the kit's
resistances:

- Current. Sign-off's power check on the routed engine gives 73.5 mW at the
  filtering load (run 14 repeats run 9's figure), so 116.7 mA on each rail
  at 0.63 V, or 4.86 A/mm2 over the engine's 207.792 x 115.560 um.
- Metal. The OpenRCX rules of the ASAP7 platform give, at each layer's
  minimum width, 12.51 ohm/um for M7 (0.032 um), 8.45 ohm/um for M8 and
  8.89 ohm/um for M9 (0.040 um), so 0.400, 0.338 and 0.356 ohm per square.
  Sign-off's analysis takes 0.401 ohm per square on all three, which we use
  below, because it is the larger.
- Vias. The platform's RC settings give 8.2 ohm a cut for V6 and V7 and
  6.3 ohm for V8. The arrays that the grid places (28 cuts of V6 where a
  strap crosses an engine pin, 147 cuts of V7 under each M8 strap) keep
  the vias under 0.1 mV.

The 1.6% share is 10.1 mV at 0.63 V. With J the engine's current density,
rho the sheet resistance and f the share of M7 that each net takes over an
engine, the drops at the worst places of each part are:

.. list-table::
   :header-rows: 1

   * - part
     - span
     - drop
     - f = 5% (run 13)
     - f = 25%
   * - M8 bundle (9.6 um of metal a net) between two pads
     - 34 um
     - J x 50 um x rho L^2 / (8 x 9.6 um)
     - 1.5 mV
     - 1.5 mV
   * - M7 between two bundles of one net
     - 34 um
     - J rho L^2 / 8f
     - 5.6 mV
     - 1.1 mV
   * - M7 from the last VDD bundle to an engine's north edge
     - 17.9 um
     - J rho L^2 / 2f
     - 6.2 mV
     - 1.2 mV

M7 sets the drop, and its part falls as 1/f. At f = 5% the table sums to
7.8 mV, half of what sign-off read in run 13, because the solver gathers
each engine's current in a few places (see below). We therefore take the
densest pattern that keeps the straps and their spacing as they are: pairs
of the same 0.544 um straps at a pitch of 2.176 um (34 M7 tracks), five
times as dense, which gives each net 25% of the layer and brings the
table's sum to 2.8 mV. The straps
of the whole-die pattern stay, and a denser strap that would lie too close
to one of them is dropped, so each engine gets 91 to 96 straps a net, 24%
to 25%. The rows under the engines and the north band keep their feed
through the whole-die straps.

Over an engine only M7 is free for the top's signals. In the routed top of
run 13's flow, 128 top nets crossed engines 1 and 2 on M7 (80 and 48), all
of them between the north band and the band under the engines: the clock
tree of the north band's registers and the repair buffers of its nets.
Each needs one track, and the dense pattern leaves 12 of every 34 tracks,
1,030 to 1,078 over each engine against 2,829 before. Run 14 routed 115
such nets with no overflow over the engines.

Sign-off's ir check on run 14, with each engine at its own run's power,
reads:

.. list-table::
   :header-rows: 1

   * - load
     - VDD
     - VSS
     - limit
   * - full-rate filtering
     - 1.65% (10.4 mV, ``u_engine1``)
     - 1.37% (8.65 mV, a clock buffer of the top)
     - 1.6%
   * - BIST
     - 1.06% (6.71 mV, ``u_engine1``)
     - 1.18% (7.40 mV, a clock buffer of the top)
     - 1.6%

Engines 0 and 3 read 4.3 to 4.9 mV on VDD, within about 2 mV of the
table's sum, but engine 1 reads 10.4 mV. The solver takes each
engine's current at the midpoints and ends of its M6 pin shapes, so the
current must cross from the pad columns to the engine's middle on the M8
bundles, the only horizontal supply layer above the engines. The drop then
follows the distance from an engine's middle to the pads of its net:
engine 1's middle lies 22.9 um from the nearest VDD pads and reads 10.4 mV,
while its VSS pads lie 2.1 um away and read 3.8 mV. Beyond this point more
M7 does little.

We size M8 from the current that enters at an engine's middle. The solver
takes an engine's current at the middles and both ends of its M6 pins, so
about a third of the 116.7 mA (38.9 mA a rail) enters at the middles and
rises on the dense M7 to the two bundles of the net that cross the engine.
Each bundle carries half of it to the pad columns on either side, a = 22.9
um and b = 27.1 um away at engine 1, and acts as a resistance of
rho ab / ((a + b) W), where W is the metal width of the bundle:

- The six straps under a pad (W = 9.6 um) give 0.52 ohm a bundle and
  10.1 mV at 19.5 mA, near the 10.4 mV that sign-off read. M8 therefore
  sets the drop at engine 1.
- M7 and the vias take about 1.3 mV (table above), which leaves M8 8.8 mV
  of the 10.1 mV share. That needs W of 11.0 um or more.
- The bundle's own step (1.6 um straps every 2.88 um) fits one more strap
  on each side of a pad and still leaves 3.24 um between bundles of the two
  nets, more than the 2 um that the grid keeps between separate strap sets.
  Eight straps give W = 12.8 um, 7.6 mV on M8 and about 8.9 mV (1.41%) at
  engine 1. A ninth strap does not fit.

No top signal uses M8 or M9, because the top routes on M7 and below, so the
edge straps run the whole width of the die and serve the spine too. Wider
straps were not tried, because at the bundle's step they would come close to
the 1.0 um spacing that wide M8 wires need.

Sign-off's power and ir checks at the filtering load, with each engine at
its own run's 72.9 mW, read on the routed top of commit ``ac4adf2`` (the
old grid) and on that of commit ``794e03a`` (the edge straps):

.. list-table::
   :header-rows: 1

   * - net
     - old grid
     - edge straps
     - limit
   * - VDD
     - 1.64% (10.3 mV, ``u_engine1``)
     - 1.35% (8.53 mV, ``u_engine1``)
     - 1.6%
   * - VSS
     - 1.42% (8.94 mV, ``macro_clock_tap_7``)
     - 1.52% (9.61 mV, ``clock_trunk_east_bar``)
     - 1.6%

Engine 1 reads 8.5 mV on VDD, near the estimate of 8.9 mV, and the drop at
the engines falls on both nets (engine 3 from 7.9 to 6.8 mV on VSS). The
worst VSS point of both tops is a cluster of the top's clock cells on one
rail under the middle of engine 2, at (549.5 to 550.1, 169.6) um in the band
between the engines and the SRAMs, where M7 has only the whole-die pairs.
There the second top reads 0.7 mV more, with the trunk's east bar buffer
(BUFx16f) on that rail, where the first top had macro clock taps and its
bar buffer one row higher. The two tops were built at 8 and 4 threads, so
their placements and trees differ, and that point's rise is not the grid's
alone. The BIST load has not been run on either top.

Protocol models
---------------

The above-row messages and the scoreboard pipeline are model-checked before
their RTL is written. The models, what they found and what they leave out are
described below.

.. include:: protocol_models.rst
