# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Routed cluster, run 10](runs/dbf_cluster_routed_r10.png)

The design is **not signed off**. Both levels are routed to GDS.

- The engine had its first whole sign-off run in run 7. Run 9 rebuilt it
  with a denser grid at the macro columns and new pixel clock taps, and its
  whole sign-off run (commit 095c249) passes 26 checks, among them slack,
  IR drop, DRC, LVS, gate-level simulation and mutants. The clocks check is
  open on the port skew of one group of pixel input registers (35.8 ps
  against 34 ps), and the slack row stays pending only for the flow gate in
  CI, whose own extraction reads hold 1.3 ps short at FF.
- The cluster reached global routing in run 8 and overflowed. In run 10 it
  routes with the channels between engines closed, a wider arbiter gap in
  the SRAM band and one clock tree for the top's registers. The router
  leaves 4 spacing faults, and the flow timer reads setup -34.9 ps at SS and
  hold -56.2 ps on the engines' pixel pins, whose budget split between the
  levels is an open item. Partial sign-off runs on it pass placement, grid,
  structure, crossings, macros, power, lvs, corners and parasitics, and read
  setup -42.4 ps at SS and hold -65.1 ps on the pixel pins (run 10). It has
  had no whole run.

RTL freeze is declared at commit `7833dd7`, after the fix of the BIST start
request that gate-level runs from random state found in the first whole
engine sign-off. The outline that it gives is derived in the plan (Floorplan): engines of 207.792 x 115.560 um in
an 889.920 x 296.460 um die. Later RTL changes need a reason from a report,
a review or a failing test.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock, engine | 680.3 ps at SS, 0.63 V, 100 C | sign-off setup -12.8 ps at SS on 5 pixel inputs, +67.4 ps at FF; hold +2.6 ps at SS, +0.9 ps at FF, in every mode | run 7, whole sign-off, commit c266cc4 |
| core clock, engine (later layout) | | sign-off whole run: setup +3.5 ps, hold +0.5 ps, worst of every mode and corner | run 9, whole sign-off at commit 095c249 |
| core clock, cluster | | flow timer on the extracted ECO layout: setup -34.9 ps at SS (TNS -23.9 ns), +56.6 ps at FF; hold -54.6 ps at SS and -56.2 ps at FF, every hold miss on the engines' pixel pins | run 10, commit abfef73 |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.80 | sign-off bench, run 7 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 7,338 clk cycles on the gate netlists of the routed engine and the placed top (24,549 in the RTL bench) | `make check-bist-gate` in the CI run on commit 7ce656d |
| cluster size | nearest 285,000 placed instances | 393,836 placed instances (top 116,768 with its 20 macros, and 4 x 69,267) at the smallest allowed `FILTER_UNITS` (2); 284,884 synthesized cells | run 10 |
| engine utilization | 58% | 58.0% at floorplan, 63.0% routed | run 9 |
| outline | 3:1 | 889.9 x 296.5 um, 3.00:1 | run 8 |
| routing | no DRC | engine: 0 router violations, 0 judged DRC violations; cluster: 4 router violations (M5 spacing at the engines' south pins) | run 7, run 9, run 10 |
| SLVT | 28% of cells or fewer | 10.8% (engine), 4.8% (top, placed) | run 8, run 10 |
| scan balance | within 2% | 0.06% (engine), 0.01% (cluster) | run 3 |
| mutants | 85% of 30, 70% of 20 in control | engine 27 of 30, 19 of 20; cluster 22 of 30, 17 of 20 | run 7; mutants run on commit 9ac1549 |
| line and branch coverage | 90% | 99.3% of lines, 99.2% of branches | run 7 |
| clock skew | 60 ps in a partition, 120 ps across | engine 51.3 ps (sign-off, extracted), 58.1 ps (project check); cluster not measured | run 9 |
| hold buffers | under 7% of cell area | engine 2.4%, top 10.15% | run 9, run 10 |
| static IR drop | 0.8% engine, 1.6% top | engine 0.76% VDD, 0.63% VSS at the filtering load, 0.71% and 0.64% under BIST (estimate, macros at the specification's power); cluster not run | run 9 |

The runs are recorded in `runs/`.

## Using it

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL, with the memory wrappers' read bypass checkers bound, in the simulator and in Verilator |
| `make coverage`, `make coverage-negative` | line and branch coverage of the twelve runs, and the report on bad inputs |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make synth-engine`, `make synth-cluster` | synthesis of each level |
| `make place-engine`, `make place-cluster` | floorplan, power grid, scan, placement |
| `make equiv-engine` | equivalence of the engine's last netlist with its RTL |
| `make early` | the sign-off command's early checks at both levels |
| `make check-floorplan-dbf_engine`, `make check-floorplan-dbf_cluster` | the floorplan and scan targets of each level |
| `make check-gate`, `make check-gate-negative` | scan shift, unknown outputs after reset and BIST through the TAP on the layout's netlists, and each on a bad input |
| `make gate-engine`, `make gate-cluster`, `make gate-negative` | the flow's own gate on each level's last database (constraints, placement, supply, routing, router DRC and slack against the pending list), and its bad inputs |
| `make clock-engine`, `make route-engine`, `make final-engine`, and the same for `cluster` | clock tree, global and detailed routing, and the final stage with fill, extraction, GDS, the ECO and (for the engine) its abstracts |
| `make macro-views`, `make ir`, `make ir-engine-bist` | the macros' Liberty copies at the specification's power, and sign-off's power and IR checks under each load |
| `make check-physical` | clock skew, utilization, hold buffers and flat timing (needs the clock tree and routed parasitics) |
| `make signoff` | the whole sign-off at both levels, then the project's own checks |
| `bash .ci/run` | what CI runs on every landing |

The test command is `make test`. The project needs the machine's `signoff`
command, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, OpenROAD, Python 3 and the team's synthesis, layout, simulation and
equivalence tools, whose versions and roles are listed in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, beat formats, registers, TAP and resets.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst`: the project's own gate-level and physical checks,
  bench coverage and the mutant survivors.
- `runs/`: the table of runs and their records.

## Open items

Open items stand in `signoff/pending` with their figures. The main ones are:

- the pixel path into the engines at the top, which misses hold by about
  55 ps while its setup has only a few picoseconds to spare, because the
  derates on the top's 290 to 335 ps of clock latency to the engine pins are
  not in the engine's pixel budgets (run 10);
- the top's clock gates, whose own trees the tree builder does not balance
  against the main tree (a scratch build of run 10 clocked 35 registers up
  to 861 ps against a median of 529 ps);
- the cluster's whole sign-off run, its drc, gatesim and IR drop, flat
  timing and skew across the cluster, and the flow gate on the routed top,
  which fails its sdc and constrained checks in the capture, bist and jtag
  modes, so CI still takes the cluster only through placement;
- hold in shift mode between the top's hclk and clk register blocks
  (-448 ps at SS), and two slew misses at the top;
- equivalence of the routed top against the RTL, in sign-off and in the
  project's own job, which differ at the engines' scan inputs that the RTL
  ties to 0 and the stitched chains drive;
- the engine's pixel inputs, whose early clocks lead the mean by up to
  35.8 ps at SS against 34 ps, and its utilization after routing (63.0%);
- the cluster's mutation score, 22 of 30 against 26. One survivor, in the
  clock gate of an engine's scan bypass, fails the bench's capture-mode
  checker on the RTL, but sign-off's mutant runs use a flattened netlist in
  which that checker has no instance. By a trace of the RTL, six of the
  other seven survivors over all modules change nothing that a port shows
  and one only delays a beat (Dillon-DBF project checks, Mutant survivors),
  and the command could not try the proofs that would replace them.
