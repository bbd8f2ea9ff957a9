# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Routed cluster, run 13](runs/dbf_cluster_routed_r13.png)

The design is **not signed off**. Both levels are routed to GDS, and CI
builds both through routing and GDS on every landing.

- The engine's whole sign-off run (run 9, commit 095c249) passes 26 checks,
  among them slack, IR drop, DRC, LVS, gate-level simulation and mutants.
  Its clocks check is open on the port skew of one group of pixel input
  registers (35.8 ps against 34 ps), and its utilization after routing is
  63.0% against 58%.
- The cluster (run 11) moves each clock gate of the top to its registers,
  with copies where they spread, and trims the engines' clock pin chains on
  the extracted wires. The flow then meets setup at the ECO stage (+3.4 ps at
  SS) and misses hold only on the engines' pixel pins (-37.5 ps at FF). Its
  first sign-off run past timing passes placement, grid, structure, bench,
  coverage, crossings, equivalence to the RTL, gate-level simulation, power,
  macros, corners, parasitics, routing and LVS; setup is met in every mode, and hold
  misses by 30.5 ps at SS and 43.3 ps at FF on the pixel pins. Electrical
  (slew on the scan enable nets of the moved gates), IR drop (2.5% and 2.7%
  against 1.6%) and the top's DRC, which did not finish, are open.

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
| core clock, cluster | | sign-off, whole run: setup +4.9 ps at SS in every mode; hold -36.9 ps at SS, -42.7 ps at TT, -49.8 ps at FF, every miss on the engines' pixel pins. Flow timer at the ECO: setup +2.2 ps at SS, hold -23.8 ps at SS and -41.1 ps at FF. Flat timing: setup -14.2 ps at SS, hold -13.5 ps at SS and -27.0 ps at FF | run 13, flow of commit b979d0e |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.80 | sign-off bench, run 7 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 7,338 clk cycles on the gate netlists of the routed engine and the placed top (24,549 in the RTL bench) | `make check-bist-gate` in the CI run on commit 7ce656d |
| cluster size | nearest 285,000 placed instances | 393,836 placed instances (top 116,768 with its 20 macros, and 4 x 69,267) at the smallest allowed `FILTER_UNITS` (2); 284,884 synthesized cells | run 10 (placement unchanged in run 11) |
| engine utilization | 58% | 58.0% at floorplan, 63.0% routed | run 9 |
| outline | 3:1 | 889.9 x 296.5 um, 3.00:1 | run 8 |
| routing | no DRC | engine: 0 router violations, 0 judged DRC violations; cluster: 4 router violations (M5 spacing at one pin of each engine), 0 judged DRC violations in sign-off's 534 windows | run 7, run 9, run 13 |
| SLVT | 28% of cells or fewer | 10.8% (engine), 4.75% (top) | run 8, run 11 |
| scan balance | within 2% | 0.06% (engine), 0.01% (cluster) | run 3 |
| mutants | 85% of 30, 70% of 20 in control | engine 27 of 30, 19 of 20; cluster 22 of 30, 17 of 20 | run 7; mutants run on commit 9ac1549 |
| line and branch coverage | 90% | 99.3% of lines, 99.2% of branches | run 7 |
| clock skew | 60 ps in a partition, 120 ps across | engine 51.3 ps (sign-off, extracted), 58.1 ps (project check, alone and in the flat cluster); cluster 190.8 ps at SS and 106.6 ps at FF (flat timing) | run 9, run 13 |
| hold buffers | under 7% of cell area | engine 2.4%, top 4.09%, cluster 2.87% | run 9, run 13 |
| static IR drop | 0.8% engine, 1.6% top | engine 0.76% VDD, 0.63% VSS at the filtering load, 0.71% and 0.64% under BIST (estimate, macros at the specification's power); cluster 2.52% VDD, 2.69% VSS at the filtering load, worst inside the engines; 1.10% and 1.27% under BIST | run 9, run 13 |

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
| `make views`, `make views-negative` | the hand-off views of both levels in `build/views/` (GDS, netlist, SPEF, SDC, the engine's LEF and Liberty, scan chain definitions), each read back, and each read-back on a damaged copy |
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

- hold on the pixel path into the engines at the top: -36.9 ps at SS and
  -49.8 ps at FF at sign-off (run 13), with setup +4.9 ps at SS. The pixel
  budget launches from a top register that shares only the trunk's first
  buffers with the engines' clocks, so the derates act on most of both
  clock paths, and the balance between the two trees moves by some 40 ps
  from SS to FF. Flat timing misses both setup and hold at SS on these
  registers, so closing it needs a change at the top (a shallower tree, or
  a register stage on the pixel inputs);
- IR drop at the top at the filtering load, 2.52% on VDD and 2.69% on VSS
  against 1.6%, worst inside the engines (run 13); the BIST load passes
  with 1.10% and 1.27%;
- port skew at the top, up to 69.0 ps from the mean at SS against 34 ps
  (run 13), worst in the writeback skid buffers, and clock skew across the
  flat cluster, 190.8 ps at SS against 120 ps;
- the engine's pixel inputs, whose early clocks lead the mean by up to
  35.8 ps at SS against 34 ps, and its utilization after routing (63.0%);
- the cluster's mutation score, 22 of 30 against 26. One survivor, in the
  clock gate of an engine's scan bypass, fails the bench's capture-mode
  checker on the RTL, but sign-off's mutant runs use a flattened netlist in
  which that checker has no instance. By a trace of the RTL, six of the
  other seven survivors over all modules change nothing that a port shows
  and one only delays a beat (Dillon-DBF project checks, Mutant survivors),
  and the command could not try the proofs that would replace them.
