Run 11: the top's clock gates and the engine pins on the extracted wires
=========================================================================

Run 10 routed the top, but the flow's ECO report read setup -34.9 ps at SS
and hold -56.2 ps at FF, and 10.15% of the top's cell area was hold
buffers. This run is the frozen RTL (commit ``7833dd7``) on the engine of
run 9, through the flow of commit ``b421fc1``, at 8 threads, from
floorplan to GDS in 21 minutes. Stages 1 to 6 are unchanged from run 10
(the same placement, +23.1 ps at SS).

Clock gates
-----------

Synthesis gives each enable one ICG, and the placer leaves the gate near its
enable logic: it does not pull a gate towards the registers that its clock
output reaches. The tree builder balances a gate like a register, and the
tree below it comes on top. On the placement of run 10, one gate sat 123 um
from its six registers, which lay in two groups 120 um apart, and the tree
below it took 250 ps.

Each gate now moves to the middle of its registers before the tree is built,
and a gate whose registers span more than one 50 um square gets a copy, on
the same clock, enable and test enable, for each further square: 629 copies
for 572 of the 2,464 gates. The trials below ran the tree stage on the
placement of run 10 and measured every fourth register clock pin of ``clk``
at SS on placement estimates, the engines' clock pins included.

.. list-table::
   :header-rows: 1

   * - trial
     - mean (ps)
     - 5th percentile (ps)
     - median (ps)
     - 95th percentile (ps)
     - latest (ps)
     - deepest tree below a gate (ps)
   * - as run 10
     - 544.1
     - 477.5
     - 549.0
     - 589.1
     - 744.6
     - 250.1
   * - as run 10, with the tree builder's ``-balance_levels``
     - 544.1
     - 477.5
     - 549.0
     - 589.1
     - 744.6
     - 250.1
   * - copies, gates left in place
     - 554.6
     - 488.5
     - 562.3
     - 589.0
     - 916.7
     - 414.8
   * - copies, and every gate moved to its registers (kept)
     - 507.0
     - 451.9
     - 511.7
     - 538.1
     - 559.1
     - 64.5
   * - as the kept trial, and one buffer for each square of free registers
     - 582.4
     - 547.8
     - 583.0
     - 619.5
     - 641.6
     - not read

The tree builder reports that ``-balance_levels`` changes nothing, and it
did not. Copies alone left one gate 123 um from its group and made that
tree deeper. The last trial hung the 2,746 free registers on 46 buffers, so
that every register sat one cell below the main tree; it narrowed the spread
by 14 ps but moved every clock 75 ps later, and was left out. The earliest
pins in each trial are the engines' clock pins.

Engine pins on the extracted wires
----------------------------------

The chains at the engines' clock pins are sized on placement estimates,
and the routed trunk came 40 to 60 ps slower than those in run 10. The ECO
stage now measures each engine's offset, the top's mean register clock
minus the engine's pin arrival and its insertion delay, on the extracted
wires, and takes buffers off the end of its chain or adds copies of the
last one, to bring the larger of the SS and FF offsets nearest zero. The
nets from the pixel ports to the engines, kept from repair since the tree,
are released there for hold repair, which inserts no buffer that breaks
setup.

.. list-table::
   :header-rows: 1

   * - engine
     - chain after the tree
     - offset before, SS / FF (ps)
     - chain after the ECO
     - offset after, SS / FF (ps)
   * - ``u_engine0``
     - 2 x BUFx4
     - -27.8 / -27.7
     - 1 x BUFx4
     - +19.2 / -1.6
   * - ``u_engine1``
     - 2 x BUFx4
     - -31.5 / -30.8
     - 1 x BUFx4
     - +15.5 / -4.8
   * - ``u_engine2``
     - 2 x BUFx4
     - -27.6 / -27.5
     - 1 x BUFx4
     - +19.5 / -1.4
   * - ``u_engine3``
     - 2 x BUFx4
     - -24.8 / -24.9
     - 1 x BUFx4
     - +22.2 / +1.1

A trial of the same ECO on the routed top of run 10 also ran the
electrical repair there: it buffered 1,086 nets and took setup from -34.9
to -269.8 ps, for two slew misses, and was left out. The router left two
shorts on M6 between rerouted nets in that trial, and extraction keeps no
parasitics while a short remains; the ECO now routes the nets of each short
again, and one round cleared both.

Stages
------

Setup and hold are the flow's own timer: placement estimates up to the
tree, the global routes at global route, the extracted wires after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, TNS (ps)
     - hold, worst over SS and FF (ps)
   * - detailed placement
     - +23.1, 0
     - not timed
   * - clock tree
     - -41.9, -2,782
     - -19.0
   * - global route
     - -24.4, -825
     - -30.3
   * - final, extracted
     - -24.7, -158
     - -57.6
   * - ECO, extracted
     - +3.4, 0
     - -21.5 at SS, -37.5 at FF

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (``abfef73``)
     - run 11
   * - mean register clock of the top after the tree, SS / FF (ps)
     - 544.2 / 335.2
     - 507.2 / 310.1
   * - engine pin arrivals after the tree, SS (ps)
     - 331.0 to 335.2
     - 297.6 to 298.5
   * - SRAM clock lead at SS (ps)
     - 23.0 to 34.1
     - 19.6 to 32.5
   * - hold buffers, share of the top's cell area
     - 10.15%
     - 4.12% (cluster 2.87%)
   * - router violations after the ECO
     - 4 (M5 spacing)
     - 4 (M5 spacing)
   * - utilization after the ECO
     - 52%
     - 52%
   * - the tree stage's peak memory
     - not recorded
     - 17.4 GB

The clock tree took 533 s, global routing 66 s, detailed routing 399 s and
the ECO 90 s.

Every hold miss after the ECO lies on the engines' pixel pins. The ECO's
hold repair took the worst from -40.2 to -37.1 ps at FF with 766 buffers,
and stopped where each further buffer would break setup at SS. The 4 router
violations are one per engine, at its ``ar_wr_data[101]`` pin, whose shape
lies 24 nm from an M5 shape of the engine's abstract.

The project's checks
--------------------

Run on the routed databases of run 11 (``make check-physical-cluster``,
``make gate-cluster``, ``make equiv-cluster``):

- hold buffers: 4.12% of the top's cell area and 2.87% of the cluster's,
  both under 7%;
- clock skew across the cluster, flat: 186.8 ps at SS (earliest
  ``gen_status[3].u_status_stage`` at 466.2 ps, latest the arbiter's
  response entries at 653.0 ps) against 120, and 104.7 ps at FF; each
  engine inside the flat cluster 58.1 ps at SS and 43.3 ps at FF, under 60;
- flat timing, every engine's netlist and parasitics read by instance path:
  setup -16.2 ps at SS (``wb2_pos[14]`` and engine 0's pixel port
  registers) and +90.5 ps at FF, hold -13.4 ps at SS and -24.5 ps at FF on
  the engines' pixel port registers;
- flow gate: sdc and constrained pass in all five modes; setup is met, hold
  reads -21.5 ps at SS and -37.5 ps at FF, and the router's 4 violations
  stand, both under their rows in ``signoff/pending``;
- equivalence of the routed netlist with the RTL: equivalent.

Sign-off
--------

``signoff run signoff/dbf_cluster.toml --record -j 4`` on the routed top of
run 11, beside the CI trial described below. It was stopped after 2 hours 15
minutes in its drc check, whose deck had read 59 of the top's 534 windows in
100 minutes; at that pace, with the CI trial sharing the machine, the check
alone would take some 15 hours. The run
therefore wrote no report.json and no row of ``runs/signoff.csv``. The checks
that had finished, from its log:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, bench, crossings, coverage,
       grid, power, macros, parasitics, corners
     - pass
   * - equiv, rtl
     - pass, compared with ``scan_en`` and the engines' ``scan_in`` at 0
   * - gatesim
     - all 24 runs pass; the check failed only on its stale pending row
   * - slack
     - setup met in every mode and corner; hold -30.5 ps at SS, -35.2 ps
       at TT and -43.3 ps at FF, on 960 to 1,028 of the engines' pixel pins,
       in every mode (shift included: the hclk-to-clk misses of run 10 are
       gone)
   * - electrical
     - slew over 0.32 ns at 631 pins at SS, 67 at TT and 58 at FF, in every
       mode; the worst are the scan enable pins of moved clock gates
       (``clockgate$_78/SE`` at 1.06 ns)
   * - ir
     - 2.52% on VDD (15.9 mV, inside ``u_engine3``) and 2.69% on VSS
       (16.9 mV, inside ``u_engine0``) at the filtering load, against 1.6%
   * - antenna
     - N/A: the kit has no antenna rules
   * - routing, lvs (a second run of the checks left, ``--only``)
     - pass; routing failed only on its stale pending row
   * - mutants (the same run)
     - 22 of 30 caught, 17 of 20 in control, as on commit ``9ac1549``
   * - clocks, sdc, constrained, exceptions
     - no result: the timing audits of func and shift at SS ran about 50
       minutes in the whole run and more than 80 in the second, and were
       stopped with them
   * - drc
     - stopped: the 59 windows read held 118,447 markers, 94% of them in
       the via rules V5.M6.AUX.2, V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2 and
       V2.M3.AUX.2 and the spacing rules M4.S.5 and M5.S.5; the check did not
       get as far as sorting them into judged and not judged

The power check counts the top's own cells at 56.6 mW (its
``instances.tsv``), each engine at the 73.53 mW of its own run and each SRAM
at its 2.5 mW estimate.

The scan enable misses come from this run's clock gates: the functional
SDC holds ``scan_en`` by case analysis, and the tree stage's electrical
repair passes held nets by, so nothing buffered the scan enable out to the
gates that had moved to their registers. On the routed database a second
repair with the case analysis lifted worked on 573 more nets, where the first
had left them.

Run 12: the scan enable trees at the ECO
----------------------------------------

Lifting the case analysis for the tree stage's electrical repair changed
nothing there: on placement estimates the scan enable's nets met their
limits, and the repair worked on the same 29 nets as in run 11. The ECO now
repairs the scan enable and test mode trees alone on the extracted wires,
with their case analysis lifted and every other net kept from the repair. A
trial of a general electrical repair at the ECO had cost 235 ps of setup (see
above).

Run 12 was built in a scratch build from the database of run 11's detailed
placement, with the tree stage's case analysis lifted (which the committed
flow leaves out again, as it did nothing) and the ECO of commit ``bbffde6``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - engine offsets after the ECO, SS / FF (ps)
     - +15.5 to +22.2 / -4.8 to +1.1
     - +13.3 to +19.1 / -7.7 to -2.8
   * - scan enable and test mode nets repaired at the ECO
     - none
     - 495 of 1,407, with 784 buffers
   * - pins over the slew or capacitance limit, the flow's extraction
     - 38 (``clockgate$_78/SE`` at 860 ps)
     - 0
   * - setup at SS after the ECO, TNS (ps)
     - +3.4, 0
     - -1.0, -1.3
   * - hold after the ECO (ps)
     - -21.5 at SS, -37.5 at FF
     - -43.8, the worse of SS and FF, on the pixel pins
   * - router violations after the ECO
     - 4 (M5 spacing)
     - 4 (M5 spacing)

Sign-off has not read run 12.

The CI steps that follow the cluster's flow were run on the layout of run 12
by hand (a CI trial on a clean clone of commit ``cca9973`` passed its first
12 steps and was stopped at the cluster's flow to give the sign-off runs
the memory): the flow gate passes with its pending rows (setup -1.0 ps at
SS, hold -25.5 ps at SS and -43.8 ps at FF, 4 router violations); the
equivalence job proves the routed netlist equal to the RTL; the scan shift
through every chain of both levels, the unknown-output run and the
TAP-driven BIST (7,338 ``clk`` cycles) pass on the routed netlists, and
each of their bad inputs fails as it must; the cluster's floorplan check
finds no miss.
