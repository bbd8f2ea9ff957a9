Dillon-DBF interface
====================

The cluster takes reconstructed 8-bit 4:2:0 macroblocks (MBs) on four pixel
ports, filters every edge as ITU-T H.264 clause 8.7 defines it for frame MBs,
and returns the filtered 4x4 blocks on four writeback ports. This note gives
everything that is seen at the ports and registers of both levels,
``dbf_cluster`` and ``dbf_engine``. It is the reference for the testbench.

Conventions
-----------

- All buses are little-endian. Bit 0 is the least significant.
- A transfer on a valid/ready port happens on a rising ``clk`` edge where both
  valid and ready are high. Valid never waits for ready, and once raised,
  valid and the payload hold until the transfer.
- A 4x4 block is 128 bits. Sample (i, j), with i the column and j the row
  inside the block, is in bits ``[8*(4*j+i)+7 : 8*(4*j+i)]``.
- Blocks of one MB are numbered 0 to 23: luma block (x, y) is ``4*y+x``,
  Cb block (x, y) is ``16+2*y+x`` and Cr block (x, y) is ``20+2*y+x``.
  A block pair k (0 to 11) is blocks ``2*k`` and ``2*k+1``, always two
  horizontal neighbours of one component.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 680 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``pix<e>_valid``, ``pix<e>_ready``
     - in, out
     - 1, 1
     - ``clk``
     - pixel input handshake of engine e (0 to 3)
   * - ``pix<e>_data``
     - in
     - 256
     - ``clk``
     - header beat or pixel beat
   * - ``wb<e>_valid``, ``wb<e>_ready``
     - out, in
     - 1, 1
     - ``clk``
     - writeback handshake of engine e
   * - ``wb<e>_data``
     - out
     - 256
     - ``clk``
     - two filtered blocks
   * - ``wb<e>_pos``
     - out
     - 26
     - ``clk``
     - position of the two blocks
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     -
     - AHB-Lite clock, 2 ns, and reset (release synchronous to ``hclk``)
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``
     - in
     - 1, 2, 1, 3, 3, 4
     - ``hclk``
     - AHB-Lite address phase
   * - ``haddr``
     - in
     - 8
     - ``hclk``
     - byte address inside the register block
   * - ``hwdata``, ``hrdata``
     - in, out
     - 32, 32
     - ``hclk``
     - AHB-Lite data
   * - ``hready``, ``hreadyout``, ``hresp``
     - in, out, out
     - 1, 1, 1
     - ``hclk``
     - AHB-Lite transfer control
   * - ``tck``, ``trst_n``
     - in
     - 1, 1
     -
     - TAP clock, 20 ns, and asynchronous TAP reset
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1, 1, 1
     - ``tck``
     - TAP; ``tdo`` changes on the falling edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``clk``
     - test mode and scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - scan chains (``scan_out`` reads 0 in the RTL, before stitching)

Pixel input
-----------

Each MB is one header beat followed by 12 pixel beats, with no other beat in
between. Pixel beat k (1 to 12) carries block pair k-1: the low 128 bits hold
block ``2*(k-1)`` and the high 128 bits block ``2*(k-1)+1``. Luma blocks
therefore come in raster order, then Cb, then Cr.

The header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``qp_y``
     - QP_Y of this MB (0 to 51; 0 for an I_PCM MB)
   * - 11:6
     - ``qp_above``
     - QP_Y of MB (r-1, c); ignored in row 0
   * - 16:12
     - ``cb_qp_offset``
     - ``chroma_qp_index_offset``, two's complement, -12 to 12
   * - 21:17
     - ``cr_qp_offset``
     - ``second_chroma_qp_index_offset``, two's complement, -12 to 12
   * - 26:22
     - ``filter_offset_a``
     - FilterOffsetA of this MB's slice, two's complement, even, -12 to 12
   * - 31:27
     - ``filter_offset_b``
     - FilterOffsetB of this MB's slice, as above
   * - 40:32
     - ``mb_col``
     - MB column c (0 to 511)
   * - 49:41
     - ``mb_row``
     - MB row r (0 to 511); row 0 is the first row
   * - 50
     - ``last_row``
     - this MB is in the last row of the picture
   * - 51
     - ``last_col``
     - this MB is in the last column of the picture
   * - 55:52
     - ``pic_id``
     - picture number modulo 16
   * - 63:56
     - reserved
     - 0
   * - 111:64
     - ``bs_v``
     - bS of vertical edge segments: edge e (0 = left MB edge) and row of
       blocks y at bits ``64+3*(4*e+y)`` (3 bits, 0 to 4)
   * - 159:112
     - ``bs_h``
     - bS of horizontal edge segments: edge e (0 = top MB edge) and column
       of blocks x at bits ``112+3*(4*e+x)``
   * - 255:160
     - reserved
     - 0

bS is applied as given on every edge, including internal edges of MBs coded
with the 8x8 transform and edges that a slice switches off (both carry 0).
The left MB edge of column 0, the top MB edge of row 0, and the edges beyond
the last column and row are picture edges, and their bS is ignored. Chroma
edges take bS per line: chroma sample k along chroma edge 0 or 1 (vertical or
horizontal) uses the bS of luma segment ``k div 2`` of luma edge 0 or 2.
FilterOffsetA and FilterOffsetB of the MB containing q0 apply, as the
standard has it. So do its ``cb_qp_offset`` and ``cr_qp_offset``, for the
chroma QP of both sides. For the left edge the engine takes the QP_Y of the
previous MB of the same row from its own header.

Delivery order
~~~~~~~~~~~~~~

Picture row r is filtered by engine ``r mod 4`` and arrives on ``pix<r mod 4>_``
only. The cluster makes progress with every delivery order that keeps these
rules, and with none that breaks them:

1. Each row's MBs arrive in column order, and an MB's 13 beats are
   contiguous. Rows on one port may interleave at MB boundaries.
2. MB (r, c) with r > 0 arrives only after MB (r-1, min(c+1, W-1)) has
   arrived on its port, where W is the picture width in MBs.
3. MB (r, 0) with r >= 16 arrives only after MB (r-16, W-1) has arrived.
4. Pictures arrive in order on every port. ``pic_id`` counts pictures
   modulo 16, starts at 0 after ``rst_n``, and a port may not present a
   header more than 15 pictures ahead of the picture being filtered.

The encoder's wavefront, which reconstructs MB (r, c) two MBs behind
MB (r-1, c) and works sixteen rows at a time, keeps all four rules.

An engine takes the first header of a new picture (``pic_id`` other than
the current one) only once all four engines have finished the current
picture. A picture is finished when the MB with ``last_row`` and
``last_col`` set has left, every engine is idle and every writeback stage
is empty, so its last pairs have left the ``wb<e>_`` ports. Pictures therefore never
overlap inside the cluster. At the port, the held header and the beat after
it can still be accepted. They wait in the port's slice, and
``pix<e>_ready`` stays low from then until the engine takes the header.

Port slice
~~~~~~~~~~

Each ``pix<e>_`` port enters a two-entry register slice in the top before
engine e. The slice passes beats to the engine in the order that the port
accepted them. A beat reaches the engine's port at the edge that accepts it
at the cluster's pin, so the engine can take it one edge later at the
earliest.

- ``pix<e>_ready`` is high in every cycle in which the slice holds fewer
  than two beats that the engine has not taken. It is driven from the
  slice's registers alone and does not depend on ``pix<e>_valid`` or any
  other input in the same cycle.
- While the engine takes a beat at every edge, the port accepts one beat a
  cycle.
- While the engine takes no beat, the port accepts beats until the slice
  holds two, and then holds ready low. This happens while a new picture's
  header is held, during a BIST run, while ``CTRL.enable`` is 0 and while
  the engine is full. Ready is high again in the cycle after the engine
  takes one of the two.
- Ready therefore falls only at an edge that accepts a beat, or where the
  ``clk`` reset reaches the port (see Resets).
- A reset empties the slice, and the beats in it are lost with the MBs in
  flight.

Writeback
---------

Every block of every MB leaves once on its engine's writeback port, after its
last edge has been filtered. A beat carries one block pair in ``wb<e>_data``
(low half block ``2*k``, high half block ``2*k+1``), and ``wb<e>_pos`` says
which:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``mb_col``
     - column of the MB that owns the blocks
   * - 17:9
     - ``mb_row``
     - row of the MB that owns the blocks
   * - 21:18
     - ``pair``
     - block pair k, 0 to 11
   * - 25:22
     - ``pic_id``
     - picture of the MB

The bottom pairs of an MB (6, 7, 9 and 11) become final only after the top
edge of the MB below, which the engine of the next row filters. They leave on
that engine's port, with the position of the MB that owns them. In the last
row they leave on the MB's own engine's port. Order on a port is free:
the testbench must accept the pairs of all MBs in any order and check that
each arrives exactly once. ``wb<e>_ready`` may be held low for any time.

Registers
---------

The AHB-Lite slave takes single 32-bit transfers and serves each beat of a
burst (``htrans`` SEQ) as one. Registers marked ``hclk`` live in the AHB-Lite
domain. Those marked ``clk`` are read or written by a request-acknowledge
handshake through two-flop synchronizers, which stretches the transfer by
wait states (about 8 ``hclk`` cycles).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - ``hclk``
     - 0x1DBF010n
     - bits 31:16 0x1DBF, bits 15:8 version 1, bits 3:0 filter units
       per engine (n)
   * - 0x04
     - ``CTRL``
     - RW
     - ``hclk``
     - 0
     - bit 0 ``enable``: engines accept header beats; bits 31:1 read 0, and
       writes to them are ignored
   * - 0x08
     - ``STATUS``
     - RO
     - ``clk``
     - 0x0000000F
     - bits 3:0 engine e idle, bit 4 BIST running, bits 11:8 current ``pic_id``
   * - 0x0C
     - ``PICTURES``
     - RO
     - ``clk``
     - 0
     - pictures finished since ``rst_n``, 16 bits, wraps
   * - 0x10
     - ``MBS``
     - RO
     - ``clk``
     - 0
     - MBs whose context their engine has freed since ``rst_n``, 32 bits,
       wraps. Pairs of such an MB can still wait in the writeback stages.
   * - 0x14
     - ``SCRATCH``
     - RW
     - ``hclk``
     - 0
     - no function

``CTRL.enable`` reaches the engines through a two-flop synchronizer and is
sampled only when a header beat could be accepted, so an MB that has started
always completes. While it is 0, each port still accepts the header and the
first pixel beat of its next MB, which wait in its slice.

A read of an unmapped offset returns 0 and a write to one is ignored, both
with OKAY. A write to ``ID``, ``STATUS``, ``PICTURES`` or ``MBS`` is ignored,
with OKAY and no wait state, unless the rules below give ERROR. A transfer
with ``hsize`` other than word, or to a ``clk`` register while the ``clk``
domain is in reset, ends with the two-cycle ERROR response, and such a write
changes nothing. ``hprot`` and ``hburst`` are ignored. A ``clk`` register
access that the ``clk`` domain has not acknowledged when it enters reset also
ends with ERROR, and one that it has acknowledged ends with OKAY and the value
from before the reset.

The slave sees the ``clk`` reset through a two-flop synchronizer on ``hclk``.
At 680.3 ps and 2.0 ns, every ``clk`` register transfer whose address phase
is sampled 3.34 ``hclk`` cycles or more after the reset reaches the engines
ends with ERROR. The slave answers OKAY again from 3.34 ``hclk`` cycles after
the ``clk`` domain leaves reset. Where a read was waiting for its acknowledge
when the reset came, this is from 7.08 ``hclk`` cycles after the reset
reached the engines, if that is later, because the request must first fall
on the ``clk`` side.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001, and Test-Logic-Reset selects IDCODE. The instruction and the
``BIST_CTRL`` fields are updated on the falling edge of ``tck`` in Update-IR
and Update-DR. ``tdo`` changes on the falling edge and is always driven: it
shows the shift register's bit 0 in Shift-IR and Shift-DR and reads 0 in
every other state, so the chip's chain needs no output enable from the
cluster.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - Capture-DR
     - Update-DR
   * - 0x1
     - ``IDCODE``
     - identification
     - 32
     - loads 0x1DBF0001 (version 1, part 0xDBF0, manufacturer field 0
       until the chip assigns one, bit 0 set)
     - nothing
   * - 0x8
     - ``BIST_CTRL``
     - BIST control
     - 9
     - loads ``inject`` and ``inject_macro`` as last written, with
       ``start`` read as 0
     - writes ``inject`` and ``inject_macro``, and requests a run if
       ``start`` is 1
   * - 0x9
     - ``BIST_STATUS``
     - BIST status
     - 82
     - loads ``done``, ``running`` and the 80 fail flags
     - nothing
   * - 0xF and every other code
     - ``BYPASS``
     - bypass
     - 1
     - loads 0
     - nothing

``BIST_CTRL``: bit 0 ``start`` (an Update-DR with this bit set starts a run),
bits 7:1 ``inject_macro`` and bit 8 ``inject``. With ``inject`` set, the run
inverts the expected data of the macro numbered ``inject_macro``, so that this
macro alone must report a fail. It tests the comparators and flags.

``BIST_STATUS``: bit 0 ``done`` (the last run has finished), bit 1 ``running``,
and bits 81:2 the fail flag of each macro, macro m in bit ``m+2``. The fail
flags read 0 from a start until ``done`` is set, and from then on hold the
result of that run. ``trst_n`` leaves ``done`` and that result in place.
``done`` is cleared by a start and is set no earlier than 2,560 ``clk``
cycles after it and no later than 2,600 ``clk`` cycles after the Update-DR.
Macros ``16*e`` to ``16*e+15`` are engine e's, ``2*b+h`` within it for bank b
and half h (0 low, 1 high 64 bits). Macros 64 to 79 are the above-row store,
``64+n`` for ``fakeram_256x128`` number n.

A run resets every fail flag, runs March C- on all 80 macros at once at
``clk``, and sets ``done``. The 256-word macros take 2,560 cycles. A run must
only be started while the cluster is idle and ``CTRL.enable`` is 0, and
``CTRL.enable`` must stay 0 until ``done`` is set. An engine takes no header
while its own macros are under test, but the 64-word macros finish after a
quarter of the run, while the above-row store is still being tested. Beats
presented during a run wait in the port slices. Each port accepts two and
then holds ``pix<e>_ready`` low until the run is done and ``CTRL.enable`` is
set. A run leaves the block stores and the above-row store with undefined
contents, so a new picture must follow.

A start request that is still high when the ``clk`` domain leaves reset is
acknowledged without a run. This holds for a request made while ``rst_n`` is
asserted and for one left high by TAP registers that have not yet been reset,
so after ``rst_n`` no run is under way until the next Update-DR with
``start`` set.

An Update-DR with ``start`` set while the previous request is still being
acknowledged (about three ``tck`` cycles) starts no second run, though it
still writes ``inject`` and ``inject_macro``. One with ``start`` set
during a run, outside that window, starts the run again: every sequencer and
fail flag restarts with that start's ``inject`` and ``inject_macro``, and
``done`` follows no earlier than 2,560 ``clk`` cycles after it. An Update-DR with ``start``
set at least one ``tck`` cycle before ``trst_n`` is asserted starts its run.
``running`` (also ``STATUS`` bit 4) is set while a run's Marches are under
way and stays set until the ``clk`` cycle after ``done`` is set, so once it
has been set, ``running`` or ``done`` is set in every ``clk`` cycle until the
next start or reset. ``running`` and ``done`` pass two-flop synchronizers on
``tck``, so ``BIST_STATUS`` shows ``running`` two ``tck`` cycles late, and
from the first capture that reads ``running`` 1 until the next start or
reset, every capture reads ``running`` 1 or ``done`` 1. The TAP samples
the fail flags at the falling ``tck`` edge that first sees the synchronized
``done``, and shows ``done`` only if it is still set two falling edges later,
so ``BIST_STATUS`` shows ``done`` four ``tck`` cycles late and reads
``running`` until then. ``rst_n`` clears ``done`` and the flags together, so
a reset that reaches the ``clk`` domain before the flags are sampled has
cleared the synchronized ``done`` by then: a capture that reads ``done`` 1
carries the flags of the run that set it, and one that reads ``done`` 0 reads
no flag.

BIST run through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~

A run is started and read from Run-Test/Idle by the steps below. A DR scan
of n bits takes n + 5 ``tck`` cycles from Run-Test/Idle back to it (TMS 1, 0,
0, then n shift cycles whose last has TMS 1, then 1 and 0). An IR scan takes
one more, through Select-IR-Scan. TDI and TMS change on the falling edge of
``tck``, and TDO is sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - step
     - TAP operation
     - shifted in, and read (bit 0 first)
     - ``tck`` cycles
   * - 1
     - TMS high for five cycles, then low, to Run-Test/Idle
     -
     - 6
   * - 2
     - DR scan of IDCODE, which reset selected
     - 0, read 0x1DBF0001
     - 37
   * - 3
     - IR scan
     - 0x8 (``BIST_CTRL``), read 0b0001
     - 10
   * - 4
     - DR scan; the request rises in Update-DR
     - 0x001 (``start`` set, no injection)
     - 14
   * - 5
     - IR scan
     - 0x9 (``BIST_STATUS``), read 0b0001
     - 10
   * - 6
     - DR scan of 2 bits, repeated until bit 0 (``done``) reads 1
     - 0
     - 7 a scan
   * - 7
     - DR scan of the whole status
     - 0, read ``done`` 1, ``running`` 0 and every fail flag 0
     - 87

With ``clk`` at 680.3 ps and ``tck`` at 20 ns, the run takes about 2,575
``clk`` cycles (1.75 us, 88 ``tck`` cycles) from the request, and ``done``
reaches ``BIST_STATUS`` four ``tck`` cycles later. The gate-level BIST
testbench on the routed cluster netlist (``make check-bist-gate``, run 27)
read ``done`` on the 13th scan of step 6 and took 7,544 ``clk`` cycles,
about 257 ``tck`` cycles, from the release of ``trst_n`` to the end of
step 7. Its reset holds TMS high for six cycles, one more than step 1
needs.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what keeps running
   * - ``rst_n``
     - every ``clk`` register: engines, above-row arbiter, writeback stages,
       BIST controllers and flags, ``STATUS``, ``PICTURES``, ``MBS``; all MBs
       in flight are lost and ``pic_id`` restarts at 0
     - AHB-Lite slave and ``CTRL``, ``SCRATCH``; TAP
   * - ``hresetn``
     - AHB-Lite slave, ``CTRL`` (so the engines stop taking new MBs once
       the current ones have started) and ``SCRATCH``
     - everything on ``clk``; MBs already accepted complete
   * - ``trst_n``
     - TAP controller, instruction and data registers
     - everything else, a BIST run included

``rst_n`` is asynchronous at the pin. It passes through a two-flop
synchronizer, and each engine gets one more registered copy, which also
resets that engine's port slice. The reset therefore reaches the engine and
its pixel port at the third ``clk`` edge that samples ``rst_n`` low, and
ends at the third edge that samples it high. The AHB-Lite slave can miss a
``rst_n`` pulse shorter than four ``clk`` cycles and then answer its ``clk``
registers with OKAY throughout, so ``rst_n`` must be held low for at least
four ``clk`` cycles wherever software relies on that ERROR. While the
``clk`` domain is in
reset every ``pix<e>_ready`` and ``wb<e>_valid`` is low. ``pix<e>_ready`` is
high from the third edge that samples ``rst_n`` high, with the slice empty,
so a header presented in that cycle is accepted at the fourth edge. It
waits in the slice until the engine's own logic has left reset, a few
cycles later.

``hresetn`` is asserted at any time and released synchronously to ``hclk``.
It is sampled by two flops, and the slave is in reset while ``hresetn`` and
both samples are 0, so an assertion takes effect in the same cycle for every
flop of the slave, at the third edge that samples ``hresetn`` low, and a
transfer whose address phase is in the first ``hclk`` cycle after the
release is accepted. ``hresetn`` must be low for at least three ``hclk``
rising edges. ``trst_n`` resets the TAP asynchronously.

Outputs between transfers
-------------------------

The outputs below hold these values in every cycle, and not only where a
transfer takes place.

.. list-table::
   :header-rows: 1

   * - output
     - cycles
     - value
   * - ``pix<e>_ready``
     - every ``clk`` cycle, with or without a valid beat
     - high while the port's slice holds fewer than two beats that engine e
       has not taken, and low in reset (Port slice). It changes only at
       ``clk`` edges, so a header can be accepted at the first edge that
       sees it.
   * - ``wb<e>_data``
     - ``wb<e>_valid`` low, from the end of a BIST run until engine e takes
       its next header or the next run starts
     - 0
   * - ``wb<e>_data``, ``wb<e>_pos``
     - ``wb<e>_valid`` low, at any other time
     - undefined
   * - ``hrdata``
     - every ``hclk`` cycle except the last one of a read's data phase
     - 0
   * - ``tdo``
     - outside Shift-IR and Shift-DR, and while ``trst_n`` is low
     - 0

While no beat is valid, a writeback port shows the read data of its
engine's block store, and March C- ends by reading 0 from every word of a
fault-free macro. An injected run leaves the same contents.

Test mode
---------

``test_mode`` is high for scan shift and capture, and ``scan_en`` is high
while the chains shift. In capture mode (``test_mode`` high, ``scan_en``
low) every memory read returns write data instead of the macro's contents.
A register-file read returns the write data that its bank took at the edge
before, from the third ``clk`` edge with ``test_mode`` high, and an
above-row store read returns the write data of its own cycle. The cluster
runs pictures as in functional mode, and every pair leaves once on its
port, but the pixels are not the filtered ones.

Both 64-bit halves of a memory word are copied at the same edge. A picture
whose blocks all have rows 2 and 3 equal to rows 0 and 1, with bS 0 on
every horizontal edge and the same bS on the four segments of each vertical
edge, therefore leaves with rows 2 and 3 of every block equal to rows 0
and 1.

Engine ports
------------

``dbf_engine`` is placed four times. ``pix_`` and ``wb_`` keep the cluster
ports' formats. ``rst`` is synchronous and active high. Between MBs the
engine's own ``pix_ready`` rises only for a header that ``pix_valid`` has
presented since the edge before, so the engine never takes a header at the
first edge that sees it. The port slice in front of it hides this from the
cluster's pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - core clock and registered reset
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - in, out, in
     - 1, 1, 256
     - pixel input
   * - ``wb_valid``, ``wb_ready``, ``wb_data``, ``wb_pos``
     - out, in, out, out
     - 1, 1, 256, 26
     - writeback
   * - ``ar_wr_valid``, ``ar_wr_ready``
     - out, in
     - 1, 1
     - above-row write of one block
   * - ``ar_wr_row``, ``ar_wr_col``, ``ar_wr_block``, ``ar_wr_data``
     - out
     - 9, 9, 3, 128
     - row and column of the writing MB, bottom block index, data
   * - ``ar_rd_valid``, ``ar_rd_ready``
     - out, in
     - 1, 1
     - above-row read request for one column
   * - ``ar_rd_row``, ``ar_rd_col``, ``ar_rd_tag``
     - out
     - 9, 9, 4
     - row of the reading MB, its column, engine context
   * - ``ar_rsp_valid``, ``ar_rsp_ready``
     - in, out
     - 1, 1
     - above-row read data
   * - ``ar_rsp_tag``, ``ar_rsp_block``, ``ar_rsp_data``
     - in
     - 4, 3, 128
     - context, bottom block index, data
   * - ``cfg_enable``, ``cfg_pic_id``
     - in
     - 1, 4
     - header acceptance enable, current picture
   * - ``sts_idle``, ``sts_mb_done``, ``sts_last_done``
     - out
     - 1, 1, 1
     - no context in use and nothing to send; pulse per MB freed; pulse when
       the last MB of a picture is freed
   * - ``bist_active``
     - in
     - 1
     - high while this engine's macros are under test
   * - ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``, ``bist_invert``
     - in
     - 1, 1, 6, 1, 16
     - one March operation on every macro: write or read-compare at
       ``bist_addr`` with all bits equal to ``bist_data``; ``bist_invert``
       inverts the expected data of the marked macros
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 16
     - sticky fail flag of each macro

A bottom block index is 0 to 3 for luma blocks (0, 3) to (3, 3), 4 and 5 for
Cb (0, 1) and (1, 1), 6 and 7 for Cr (0, 1) and (1, 1).

Above-row store
~~~~~~~~~~~~~~~

The top keeps the bottom blocks of one MB per column in 16 single-port
``fakeram_256x128`` macros. Bottom block k of column c is in macro
``2*k + (c mod 2)`` at address ``c div 2``.

- Writes and reads have separate paths with their own backpressure, so a
  write is accepted while a read waits for its grant.
- A write sends the eight bottom blocks of one MB as eight consecutive beats
  in block order. Column c counts as written by row r once block 7 is in its
  macro.
- A read request names the reading row r and column c. The arbiter keeps, for
  each of the 16 row slots (slot ``r mod 16``), the row that it holds and the
  last column that row has written. It grants the read when the slot of row
  r-1 holds row r-1 and has written column c, or holds a row after r-1.
  Row 0 never reads. Reads are granted in request order on each engine's path,
  and eight response beats follow in block order.
- Each macro serves one access a cycle. Where a write and a read meet on one
  macro, the write goes first. Between engines the order is round robin.
- An engine reads column c for row r before it writes column c for row r.
  The first ``ar_wr_`` beat of MB (r, c) follows the last response beat of
  its read. Together with the rule above, every read returns the data of row
  r-1.
- An engine sends the bottom writes of one row slot in the order its MBs
  arrived, so a row's writes go in column order and a new row's writes follow
  the old row's last column. The arbiter relies on this order, because a
  write carries no last-column flag.
- At the end of each picture the arbiter's slots are cleared, so that no slot
  holds a row of the old picture.

BIST command bus
~~~~~~~~~~~~~~~~

The top's March C- sequencer of each engine drives ``bist_`` through three
register stages. Every macro of the engine performs the same operation. A read
compares in the macro's collar one cycle after the read, and a mismatch sets
that macro's flag until ``bist_clear``. The collars of the above-row store
compare in two steps, so there a mismatch sets the flag two cycles after the
read. A run begins with ``bist_clear`` high for two cycles (three at the
above-row store), so that a read of a run cut short by a new start is
compared while the clear still holds. While ``bist_active`` is high the
engine accepts no header.
