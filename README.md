# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Placed cluster](runs/dbf_cluster_placed.png)

The design is **not signed off**. Both levels are placed and meet the period
at placement; clock trees, routing, GDS and the sign-off command's whole run
are still to come.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 680.3 ps at SS, 0.63 V, 100 C | placed WNS +11.5 ps (engine), +22.2 ps (cluster), before clock trees | run 3, commit e92a448 |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.80 | bench run workload, commit e92a448 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 7,338 clk cycles on the placed gate netlists (24,549 in the RTL bench) | `make check-bist-gate` on the run 2 layouts |
| cluster size | nearest 285,000 placed instances | 380,714 placed instances at the smallest allowed `FILTER_UNITS` (2); 276,241 synthesized cells | run 3 |
| engine utilization | 58% | 58.0% at floorplan, 60.2% placed | run 3 |
| outline | 3:1 | 838.1 x 279.2 um, 3.00:1 | run 2 |
| SLVT | 28% of cells or fewer | 10.7% (engine), 9.9% (top) | run 3 |
| scan balance | within 2% | 0.06% (engine), 0.01% (cluster) | run 3 |
| mutants | 85% of 30, 70% of 20 in control | 23 of 30, 17 of 20; by a trace of the RTL, the 10 survivors change no port | sign-off mutants on commit f61f2d2 |
| line and branch coverage | 90% | 99.7% of lines, 99.6% of branches | sign-off coverage on commit f61f2d2 |
| clock skew | 60 ps in a partition, 120 ps across | not measured (no clock tree yet) | |
| hold buffers | under 7% of cell area | not measured | |
| static IR drop | 0.8% engine, 1.6% top | not measured | |

The runs are recorded in `runs/`.

## Using it

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL, in the simulator and in Verilator |
| `make coverage`, `make coverage-negative` | line and branch coverage of the twelve runs, and the report on bad inputs |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make synth-engine`, `make synth-cluster` | synthesis of each level |
| `make place-engine`, `make place-cluster` | floorplan, power grid, scan, placement |
| `make equiv-engine` | equivalence of the engine's last netlist with its RTL |
| `make early` | the sign-off command's early checks at both levels |
| `make check-floorplan-dbf_engine`, `make check-floorplan-dbf_cluster` | the floorplan and scan targets of each level |
| `make check-gate`, `make check-gate-negative` | scan shift, unknown outputs after reset and BIST through the TAP on the layout's netlists, and each on a bad input |
| `make gate-engine`, `make gate-cluster`, `make gate-negative` | the flow's own gate on each level's last database (constraints, placement, supply, routing, router DRC and slack against the pending list), and its bad inputs |
| `make check-physical` | clock skew, utilization, hold buffers and flat timing (needs the clock tree and routed parasitics) |
| `make signoff` | the whole sign-off at both levels |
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

Open items stand in `signoff/pending` with their figures. The main ones are
the clock trees, routing, GDS and every sign-off check that reads the final
layout. The mutation score is below its bar (23 of 30 caught, 26 needed),
and by a trace of the RTL the seven survivors of that draw change no port
(Dillon-DBF project checks, Mutant survivors), so no test can raise it.
Placed slack moves by tens of picoseconds between placements of the same top
RTL (see run 3), so the timing margin after the clock tree is not yet known.
