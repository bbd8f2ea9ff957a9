Run 16: the top's clock rebuilt as column trees
===============================================

Run 13 left the top's hold on the engines' pixel pins 36.9 ps short at SS
and 49.8 ps at FF in sign-off, with setup 4.9 ps clear. The top's registers
hung on one tree below a fifth trunk leaf at the middle of the bar, ten
buffers and a gate deep, about 520 ps from the port at SS. The engines'
pins were padded with buffer chains to meet that, so the 5% derates acted
on about 520 ps at each end of every pixel path, and the balance between
the levels moved by 20 ps from SS to FF, because the engines' side was
mostly trunk wire and the top's side mostly cells.

The plan (Clocking and Pixel window) derives what the pixel pins need:
setup at SS plus 1.8 times hold at FF, per pin, cannot be raised by any
buffer and must come out positive from the clock plan itself, and each
picosecond taken off both latencies adds about 0.27 ps to it.

Variants
--------

Each variant is the committed flow of the top with the change named, run
through the ECO stage at 8 threads on the same synthesized netlists. The
figures are the flow's own timer on the extracted wires of the ECO stage
(``reports/11_eco_timing.rpt``, the partition reports, and a report of
every pixel pin's setup at SS and hold at SS and FF). The top mean is the
placement estimate of the clock tree stage.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - engine pin chains
     - top mean, SS / FF (ps)
     - ECO setup / hold (ps)
     - pixel window at SS, least (ps)
     - setup SS + 1.8 hold FF, least / median (ps)
   * - run 13
     - one register tree below the bar's middle
     - 2 to 4 buffers
     - about 520 / 330
     - +2.2 / -41.1
     - 16.7 on the traced pin
     - not measured
   * - A
     - a column tree below each engine's leaf; gates drive their
       registers directly, sized by count; no bar repeaters
     - none
     - 456 / 284
     - -26.5 / -5.8
     - 16.1
     - -17.5 / -3.7
   * - B
     - A with the bar repeaters back and leaf clusters of 40 sinks over
       80 um
     - 1 x BUFx8
     - 476 / 293
     - -22.1 / -12.3
     - 12.9
     - -25.5 / -11.1
   * - C
     - A with the bar repeaters back
     - none
     - 460 / 283
     - -25.8 / -5.8
     - 13.7
     - -17.6 / -7.8
   * - D
     - C with SLVT trunk, column, tree and gate cells, and the engine of
       run 15 (insertion 162.6 ps at SS, from 212.4)
     - 1 x BUFx4
     - 397 / 267
     - -9.9 / +0.6
     - 44.0
     - +7.6 / +17.2

In A to C only pixel pins and one long arbiter path
(``u_arbiter.issue_wdata[213]`` to pair 7's write data, -26.5 ps in A)
failed. The bar repeaters took the routed leaves from about 296 ps to 258
to 269 ps at SS, but the column trees came out 20 ps later than the
engines on the extracted wires, and B's larger leaf clusters made the top's
tree slower. With the column trees alone the worst pin still needed about
65 ps off both latencies.

D took it: the SLVT cells cut the top's mean by 63 ps at SS, and the
engine's SLVT tree cut its insertion by 50 ps, so the pins lost their
padding's cost too. In D only 130 pixel pins fail, by up to 9.9 ps at SS,
and hold at FF is at least 0.6 ps. Per engine, setup at SS and hold at FF
are -7.0 / +4.5, -9.9 / +2.8, -6.3 / +0.6 and -5.5 / +0.6 ps. The
engines' registers came out 13.1 and 10.7 ps ahead of the top's mean in
engines 0 and 1 and within 1 ps in engines 2 and 3, at SS.

The balance between the levels now moves by at most 4 ps between SS and
FF on the extracted wires (engine 2: +0.7 / +5.1 ps), against 20 ps in
run 13.

Not checked in these variants: sign-off itself, the port skew of the top's
port registers, and the flat skew. Those come from the final run below.

Variant E and sign-off
----------------------

Variant E is D with the engines aimed 6 ps (SS) and 4 ps (FF) after the
top's mean and the top grid of run 14 (flow of commit ``905c442``). The
ECO's trim kept one buffer at each engine pin, and the engines came out 0.9
to 4.5 ps after the top's mean at SS. The flow's timer reads setup -7.8 ps
at SS (151 pixel pins, TNS -343 ps) and hold +0.1 ps at FF; setup at SS
plus 1.8 times hold at FF is at least +3.4 ps on every pixel pin (median
+10.1 ps), and the window at SS alone at least 45.5 ps.

The project's checks on that layout (``make check-physical``):

.. list-table::
   :header-rows: 1

   * - check
     - run 13
     - run 16
   * - flat clk skew, SS / FF
     - 190.8 / 106.6 ps (fail)
     - 90.4 / 58.7 ps (pass)
   * - engine skew
     - 58.1 ps
     - 46.9 ps
   * - flat setup at SS
     - -14.2 ps
     - -12.8 ps
   * - flat hold at SS / FF
     - -13.5 / -27.0 ps
     - +19.0 / +1.5 ps
   * - hold buffers, top / cluster
     - 4.09% / 2.87%
     - 2.34% / 1.94%

Sign-off's whole run of the engine (``--record -j 8``, 41 minutes) read
setup +10.4 ps at SS and hold +7.4 ps at FF, port registers within 25.3 ps
of the mean, and failed only its ir check (0.83% VDD and 1.02% VSS at the
register files' clock tap by the pin) and a stale pending row. Run 15 then
spread those taps.

Sign-off's whole run of the top (``--record -j 13``) was killed for lack of
memory after 51 minutes, because a CI trial was started beside it. Before
that it reported:

::

  OPEN  slack  setup/func/SS: -0.009988 ns, pix2_data[146] to u_engine2/pix_data[146]; 184 of 40921 endpoints miss
               hold/func/FF: -0.004595 ns, pix0_data[212] to u_engine0/pix_data[212]; 207 of 40874 endpoints miss
               recovery/bist/SS: -0.0407 ns, trst_n to u_tap.status_shift[57]$_DFFE_PN0P_/RESETN; 11 of 227 endpoints miss
  FAIL  electrical  slew: rebuffer911/A 0.9818 ns (at most 0.32), in every mode and corner
  FAIL  crossings   u_clk_regs.u_req_sync.sync_stage1 feeds scan_lockup_14
  OPEN  mutants     24 of 30 caught
  PASS  structure, bench, placement, equiv, grid, coverage, rtl, gatesim, macros,
        parasitics, corners, lvs, power, drc (0 judged)

Its ir, clocks, sdc, constrained and exceptions checks never reported. Run
13's hold miss of 49.8 ps at FF is now 4.6 ps, and setup went from +4.9 to
-10.0 ps at SS. The trst_n and crossings faults were new; commits
``138dc37`` and ``7c27e3a`` fix them in the flow, and no sign-off run has
read that layout.

The CI trial on commit ``976b3ec`` (26 of 26 steps, 26 minutes) built the
committed flow with run 15's engine and those fixes. Its top reads setup
-21.3 ps at SS and hold -2.1 ps in the flow's timer, and the router leaves
12 M5 spacing faults at the engines' south pins, as in run 16, so the
abstract's closed M6 band did not remove them.

Placed instances by source
--------------------------

The plan budgets 65,000 placed instances for each engine and 25,000 for the
top, so 285,000 for the cluster (*Dillon-DBF design plan*, the level table
at its start and section "Filter units and size"). Run 10 placed 393,836.
We counted where the instances of run 16 come from with the flow's census
stage (``make census-cluster`` and ``make census-engine`` with
``CENSUS_STAGE`` set), on copies of run 16's databases of both levels. The
tables below are taken from its reports (``reports/census.rpt``). The stage
counts every instance once, by its name and master, and counts each
repeater again by the nets that its buffer tree joins.

.. list-table:: Top of run 16 by stage
   :header-rows: 1

   * - source
     - placed (``6_detail_place``)
     - clock tree (``7_clock_tree``)
     - final (``11_eco``)
   * - synthesized cells
     - 47,343
     - 47,093
     - 47,093
   * - logic remapped by repair
     - 1,355
     - 1,769
     - 1,769
   * - tie cells from the tie repair
     - 34
     - 34
     - 34
   * - well taps and row end caps
     - 17,372
     - 17,372
     - 17,372
   * - repair buffers
     - 48,203
     - 48,017
     - 48,859
   * - of them on the above-row store buses
     - 33,201
     - 33,130
     - 33,130
   * - of them on the writeback path
     - 5,691
     - 5,679
     - 5,679
   * - of them on the scan enable
     - 1,018
     - 1,018
     - 1,842
   * - of them on BIST buses
     - 1,077
     - 1,073
     - 1,073
   * - of them between unnamed cells
     - 5,966
     - 5,870
     - 5,870
   * - hold buffers
     - 0
     - 442
     - 4,627
   * - port buffers
     - 2,267
     - 2,267
     - 2,267
   * - clock trunk, tree, gate copies and SRAM clock taps
     - 0
     - 1,629
     - 1,629
   * - scan lockup latches and chain end gates
     - 32
     - 32
     - 32
   * - engines and SRAMs
     - 20
     - 20
     - 20
   * - total without fill and decap
     - 116,626
     - 118,675
     - 123,702
   * - fill and decap
     - 0
     - 0
     - 485,884
   * - instances in the database
     - 116,626
     - 118,675
     - 609,586

The top has 9,232 well taps and 8,140 end caps. No clock net carries a
repair buffer. Of the 4,627 hold buffers at the end, 2,731 sit on the
writeback path, 1,601 on the above-row store buses and 163 on the pixel
nets. The scan enable gains 824 buffers in the ECO, which repairs it with its
case analysis lifted.

The cluster counts the top, less its four engine instances, and four times
the engine.

.. list-table:: Cluster of run 16 at placement (``6_detail_place``)
   :header-rows: 1

   * - source
     - top
     - one engine
     - cluster
   * - synthesized cells
     - 47,343
     - 57,946
     - 279,127
   * - repair buffers
     - 48,203
     - 5,267
     - 69,271
   * - well taps and row end caps
     - 17,372
     - 3,634
     - 31,908
   * - port buffers
     - 2,267
     - 924
     - 5,963
   * - tie cells from the tie repair
     - 34
     - 1,036
     - 4,178
   * - logic remapped by repair
     - 1,355
     - 428
     - 3,067
   * - scan lockup latches and chain end gates
     - 32
     - 16
     - 96
   * - macros
     - 16
     - 16
     - 80
   * - total
     - 116,622
     - 69,267
     - 393,690
   * - plan
     - 25,000
     - 65,000
     - 285,000

The synthesized cells alone come to 279,127, near the whole estimate, so
the excess of 108,690 is what the layout adds. Most of it is repair
buffers (69,271), and about half of those drive the top's above-row store
buses, which cross the SRAM band over 200 to 400 um. Taps and end caps add
31,908, port buffers 5,963, tie cells 4,178 and remapped logic 3,067. The
clock tree and hold repair take the cluster to 401,163 instances and the
ECO to 413,330, before fill and decap. Against the plan the top is the
larger miss, with 47,343 synthesized cells for its 25,000, while an engine
places 69,267 against 65,000.

Notes on these figures:

- A repeater whose buffer tree has no named end (a root and loads of
  unnamed combinational cells) is counted as between unnamed cells. The
  synthesized netlist names only registers and clock gates by their
  hierarchy.
- The engine's clock tree database in the run 16 build was written again
  after its routing stages, so the engine's clock tree count may not be
  that of the layout behind its final stage.
- ``make census-negative`` gives the stage a missing database and a
  database cut short, and both fail. The check that the rows add up to the
  database's count failed once, on a copy of the script altered to drop the
  fill from its sum. No real database has failed it.
