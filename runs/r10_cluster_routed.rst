Run 10: the top through global and detailed routing
====================================================

Run 8 left the top at global route with 9,487 tracks of overflow, nearly all
up the 10 um channel between engines 1 and 2, where the placer had put some
3,000 cells of the arbiter's logic. This run is the top of the frozen RTL
(commit ``7833dd7``) through trials of its floorplan, clock tree and routing.
The trials ran in a scratch build with the engine of run 8. Two builds of
the committed flow on the engine of run 9 are reported at the end.

Floorplan and placement
-----------------------

The rows in the three channels between engines are now cut away, so no cell
is placed there. Each trial below was judged by a global route of the placed
database, before the clock tree.

.. list-table::
   :header-rows: 1

   * - trial
     - arbiter gap (um)
     - spine slices of engines 0 and 3
     - placed setup WNS at SS (ps)
     - edges over the adjusted capacity (tracks)
   * - A
     - 86.4
     - 30 um towards the arbiter
     - -186.7
     - 74 (74)
   * - C
     - 51.84
     - 90 um towards the arbiter
     - +24.0
     - 197 (201)
   * - D
     - 86.4
     - 90 um towards the arbiter
     - +23.9
     - 139 (139)

Trial A's worst paths ran from the arbiter's response registers to the spine
slices of engines 0 and 3, 300 um away, through 25 repair buffers along the
south edge, because the response multiplexers had moved under the SRAM band
once the middle channel was closed. Moving those slices 90 um in splits the
distance over the two cycles. We kept trial D, whose wider gap leaves more
vertical tracks round the arbiter and needed 0.8% SLVT cells against 10.5%.

Clock tree
----------

With a tree below each engine's trunk leaf (run 8), the arbiter's registers
either side of the die's middle sat on different trees. The top's registers
now hang on one tree below a fifth leaf at the middle of the bar, and each
engine's leaf drives its clock pin alone. The SRAM taps now count their lead
from every launch register, where the gated ones had been left out.

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - flow of commit ``7ce656d``
     - trial D
   * - setup WNS at SS (ps)
     - -41.0
     - -1.5
   * - hold WNS at FF (ps)
     - -16.8
     - -20.2, all on pixel ports
   * - mean register clock arrival at SS / FF (ps)
     - 570.2 / 348.1
     - 536.5 / 324.7
   * - SRAM clock lead at SS (ps)
     - 84.9 to 103.1
     - 17.4 to 33.1 (mean 26.6)

Global routing
--------------

The router's timing and repairs count crosstalk by default, which sign-off
does not time. On trial D's global routes they read setup at -163.9 ps, and
its electrical repair buffered 66,456 nets, mostly those into or over the
SRAMs and engines, after which setup stood at -3.6 ns. The top now sets the
router to time by the cell tables alone (see ``tools/``), and leaves the
electrical repair out at global route, which still buffered 44,125 nets
with that setting. Global routing then ended with 124 tracks of overflow,
one edge short of tracks, where run 8 stopped at 9,487.

Detailed routing
----------------

The first detailed route left 13,093 violations, 8,800 of them shorts and
spacing faults on M5 and M6 at the engines' south edges. The engine's
abstract closed each layer whole over the bounding box of its shapes, and
the engine grid's M5 straps end 23 nm past the south edge, so the blockage
covered every south pin. The abstract now keeps the shapes within a micron
of the edge. The next route left 279 violations, 209 of them between top pins
and the top grid's M5 VSS straps at the north and south die edges, where
the pins had been placed before the grid. The top's pins now keep clear of
the strap pairs, as the engine's do. The final stage would not extract
either layout, because the extraction keeps no parasitics while shorts
remain.

Hold into the engines' pixel pins misses by about 20 ps at FF with setup
only a few picoseconds clear at SS, so the hold repair at global route traded
it for a 55 ps setup miss and took hold buffers to 7.9% of the top's cell
area. The nets from the pixel ports to the engines are now kept from repair.

Builds of the committed flow
----------------------------

Two builds went through to GDS at 8 threads on the engine of run 9. The
first was the flow of commit ``095c249``. The second, the flow of commit
``abfef73``, also names the trunk's nets apart from its buffers and keeps the
SRAM pairs on their pitch, which moved pairs 6 and 7 by 1.728 um and so
changed the whole placement. Setup and hold are the flow's own timer, on
placement estimates up to the tree, the global routes at global route and
the extracted wires after routing. TNS is at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - ``095c249``: setup SS / FF, TNS (ps)
     - ``095c249``: hold SS / FF (ps)
     - ``abfef73``: setup SS / FF, TNS (ps)
     - ``abfef73``: hold SS / FF (ps)
   * - detailed placement
     - +23.9 / not timed, 0
     - not timed
     - +23.1 / not timed, 0
     - not timed
   * - clock tree
     - +0.1 / +92.3, 0
     - -21.7 / -18.4
     - -76.9 / +87.7, -949
     - -21.8 / -21.6
   * - global route
     - -175.0 / +81.1, -18,318
     - -30.3 / -38.7
     - -122.3 / +67.4, -65,835
     - +6.9 / -22.3
   * - final, extracted
     - -87.5 / +71.7, -3,404
     - -53.8 / -50.2
     - -77.3 / +49.7, -43,129
     - -54.6 / -56.4
   * - ECO, extracted
     - -19.5 / +72.6, -147
     - -53.8 / -50.5
     - -34.9 / +56.6, -23,903
     - -54.6 / -56.2

.. list-table::
   :header-rows: 1

   * - figure
     - ``095c249``
     - ``abfef73``
   * - placed instances of the top (with its 20 macros)
     - 114,996
     - 116,768
   * - SLVT share at placement
     - 13.1%
     - 4.8%
   * - SRAM clock lead at SS (ps)
     - 23.6 to 37.9 (mean 28.9)
     - 23.0 to 34.1 (mean 28.1)
   * - mean register clock arrival of the top, SS / FF (ps)
     - 507.7 / 315.4
     - 544.2 / 335.2
   * - engine pin arrivals at SS (ps)
     - 289.7 to 301.0
     - 331.0 to 335.2
   * - router violations after the ECO
     - 4 (M5 spacing)
     - 4 (M5 spacing)
   * - hold buffers, share of the top's cell area
     - 7.45%
     - 10.15%
   * - utilization after the ECO
     - 52%
     - 52%

The clock tree took 640 s and 500 s, global routing 189 s and 135 s,
detailed routing 220 s and 141 s.

Every hold miss at the ECO lies on the engines' pixel pins. The engines'
registers lie within 6 ps of the top's mean. At 5% early and late, the
derates on the 290 to 335 ps from the clock port to the engines' clock pins
cost the pixel paths about 30 ps at SS and 18 ps at FF that the engine's own
budgets do not count, because the port budget counts from a top register
that shares no credited clock path with the capturing register. The window
that the cluster's pixel budget and the engine's pixel capture leave is too
narrow for both setup and hold, so the split of the pixel budget between the
levels, and the top's clock latency, are open items.

The setup misses at the ECO of ``095c249`` run from the arbiter to the SRAM
pair stages and to the spine slices of engines 0 and 1. Those of
``abfef73`` are outputs to the ``wb1_`` and ``pix1_ready`` pins, whose budgets
count from the later mean clock arrival of that build. The tree builder gives
the registers behind each clock gate a tree of its own, which it does not
balance against the main tree. In a scratch build on the engine of run 8
one such tree had 384 ps of latency, so 35 of the 16,758 top registers were
clocked up to 861 ps against a median of 529 ps, and setup after the tree
read -114.5 ps. The two builds above differ mostly through this, so
balancing the gated branches is the first open item of the top's clock.

The router leaves 4 metal spacing faults on M5 at the engines' south pins.
The project's flow gate, run by hand on the layout of ``095c249``, fails its
sdc check in the capture, bist and jtag modes, where reading the constraints
warns of the engines' tied scan pins, and its constrained check in the same
modes, where ten AHB-Lite inputs are unconstrained and the reset
synchronizer's input is timed by a path delay alone. Neither failed on the
placed layout, so CI still takes the cluster only through placement. The
project's equivalence of that routed netlist against the RTL found the
engines' scan inputs different, because the stitched chains now drive them
and the job does not set them aside as it does the scan outputs.

Sign-off on the routed top
--------------------------

A whole sign-off run of the top of ``095c249`` was killed by the machine
running out of memory after 25 minutes, while the engine's whole run and a
CI trial shared it; its driver alone held 18 GB. Before that it had passed
placement, grid, antenna and size, and its rtl, structure, crossings and
equiv checks had stopped in their netlist reader on nets and cells of one
name in the trunk (fixed in commit ``ca71a3a``). On the top of ``abfef73``
two partial runs followed at 2 cores each: the timing checks, and the logic,
layout and deck checks other than drc and gatesim::

  OPEN  slack        77 of 96 items passed, 3571 s
        fail setup/func/SS: -0.042369 ns (at least 0), u_engine3/bist_fail[15] to u_bist_ctrl.fail_return[63]$_SDFF_PP0_/D; 62 of 40255 endpoints miss
        fail hold/func/SS: -0.065137 ns (at least 0), pix1_data[141] to u_engine1/pix_data[141]; 1028 of 40208 endpoints miss
        fail hold/func/FF: -0.062052 ns (at least 0), pix1_data[19] to u_engine1/pix_data[19]; 1028 of 40208 endpoints miss
        fail hold/shift/SS: -0.44802 ns (at least 0), u_ahb_regs.clk_select[0]$_SDFFE_PP0P_/QN to u_clk_regs.clk_rdata[2]$_DFFE_PP_/D; 1062 of 40291 endpoints miss
  OPEN  electrical   26 of 31 items passed, 3558 s
        fail slew/func/SS: 2 pins over; worst gen_spine[2].u_wr_slice.out_data[96]$_DFFE_PP_/D 0.351 ns (at most 0.32)
  OPEN  equiv        5 of 6 items passed, 628 s
        fail macros: 24 of 3984 macro inputs differ from the synthesised netlist: u_engine3/scan_in[0], ...
  OPEN  rtl          5 of 6 items passed, 1831 s
  OPEN  structure    6 of 7 items passed, 89 s
        fail unread_input: 10 unread inputs not listed under [[allow]] what = "unread_input": haddr[0], haddr[1], hburst[0], ...

Corners, parasitics, crossings, macros, power and lvs passed under stale
pending rows, which are removed. Structure passed in a third run once the
ten AHB-Lite input bits that the slave never reads were listed with their
reason. The equiv and rtl misses are the engines' scan inputs, which the
RTL ties to 0 and the stitched chains drive; the configuration can set
aside only the top's own ports (a trial naming the engines' pins was
refused), so they stay open. The shift-mode hold misses cross from the
``hclk`` register block to the ``clk`` one with both clocks at 100 MHz, and
were not looked into. Not run on the top: drc, gatesim, ir, mutants
(CI runs them on the RTL), coverage, and a whole run.
