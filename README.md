# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Placed cluster](runs/dbf_cluster_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the sign-off command's whole run are still to come.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 680.3 ps at SS, 0.63 V, 100 C | placed WNS -304 ps (engine), -397 ps (cluster) | run 1 |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.3 | sign-off bench, commit 27d4082 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 24,549 clk cycles (three runs) | bench run bist, RTL |
| cluster size | nearest 285,000 placed instances | 269,000 synthesized cells at 2 units (4 x 55,233 + 48,027) | synthesis, commits f46b67a and 27d4082 |
| engine utilization | 58% | 58.0% at floorplan, 60.4% placed | run 1 |
| outline | 3:1 | 967.7 x 322.4 um, 3.00:1 | run 1 |
| SLVT | 28% of cells or fewer | 12.4% (engine), 0.2% (top) | run 1 |
| scan balance | within 2% | 0.06% (engine), 0.01% (cluster) | run 1 |
| clock skew | 60 ps in a partition, 120 ps across | not measured (no clock tree yet) | |
| hold buffers | under 7% of cell area | not measured | |
| static IR drop | 0.8% engine, 1.6% top | not measured | |

Figures from run 1 rest on the netlists with four filter units; the runs are
recorded in `runs/`.

## Using it

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL, in the simulator and in Verilator |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make synth-engine`, `make synth-cluster` | synthesis of each level |
| `make place-engine`, `make place-cluster` | floorplan, power grid, scan, placement |
| `make equiv-engine` | equivalence of the engine's last netlist with its RTL |
| `make early` | the sign-off command's early checks at both levels |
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
- `runs/`: the table of runs and their records.

## Open items

Open items stand in `signoff/pending` with their figures. The main ones are
placed timing at both levels, the clock trees, routing, GDS, and every
sign-off check that reads the final layout.
