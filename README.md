# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Routed cluster, run 16](runs/dbf_cluster_routed_r16.png)

The design is **not signed off**. Both levels are routed to GDS, CI builds
both through routing and GDS on every landing, and the last whole sign-off
runs (run 16, flow of commit 905c442) leave the items below open. The
top's run was killed for lack of memory before its ir and clock checks
reported.

## Targets and results

Figures from sign-off are its whole runs on the layouts of run 16. The
commits after 905c442 change the flow where those runs found faults (the
scan order at a synchronizer, the TAP reset's repair, the engine's macro
clock taps and abstract edges); no whole sign-off run has read their layout
yet.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock, engine | 680.3 ps at SS, 0.63 V, 100 C | sign-off setup +10.4 ps at SS, +62.4 at TT, +85.8 at FF; hold +22.4, +14.0, +7.4 ps; every mode | run 16, 905c442 |
| core clock, cluster | | sign-off (whole run killed before its end): setup -10.0 ps at SS on 184 pixel pins, hold -4.6 ps at FF on 207 (run 13: +4.9 and -49.8); recovery from trst_n -40.7 ps at SS in bist and jtag. Flat timing: setup -12.8 ps at SS, hold +19.0 ps at SS and +1.5 ps at FF | run 16, 905c442 |
| pixel window at the engine pins | setup at SS and hold at FF both met | flow timer on the extracted top: setup -7.8 ps at SS, hold +0.1 ps at FF; setup at SS plus 1.8 times hold at FF at least +3.4 ps on every pin (from -17.5 with the column trees alone) | run 16, 905c442 |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.8 | sign-off bench, run 16 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 7,338 clk cycles on the routed netlists of both levels | `make check-gate`, CI trial on b5b001d |
| cluster size | nearest 285,000 placed instances | 393,836 placed instances at the smallest allowed `FILTER_UNITS` (2), 284,884 synthesized cells | run 10 |
| engine utilization | 58% | 60.0% placed before the clock tree (allowed 57% to 61%), 61.6% routed | run 16, 905c442 |
| outline | 3:1, 263,826 um2 and 24,013 um2 | 889.920 x 296.460 um (3.00:1), engines 207.792 x 115.560 um | run 8 |
| routing | no DRC | engine: 0 router faults, 0 judged by sign-off (31,848 stock markers); cluster: 0 router faults after the ECO with M5 closed along the engine abstract's north and south bands (run 16: 12, none judged by sign-off's deck in its 534 windows) | run 17 pin rows at 4 threads, e5f6c20; run 16, 905c442 |
| SLVT | 28% of cells or fewer | 14.62% (engine), 3.83% (top) | `make check-routed`, run 16 |
| scan balance | within 2% | chains of 1,800 to 1,801 flops (engine), 9,303 to 9,304 (cluster) | `make check-routed`, run 16 |
| mutants | 85% of 30, 70% of 20 in control | engine 28 of 30, 19 of 20; cluster 24 of 30, 17 of 20 | run 16, 905c442 |
| line and branch coverage | 90% | engine 99.5% and 99.4%; cluster: sign-off's coverage check passes (1,708 of 1,713 lines, 696 of 698 branches, mutants run on a5c01d7) | run 16, 905c442 |
| clock skew | 60 ps in a partition, 120 ps across | engine 43.4 ps (sign-off), 46.9 ps (project check); cluster flat 90.4 ps at SS, 58.7 ps at FF | run 16, 905c442 |
| port registers | within 34.0 ps of the mean | engine 25.3 ps at SS, 18.6 at TT, 16.0 at FF; cluster not measured in run 16 (run 13: 69.0 ps at SS) | run 16, 905c442 |
| hold buffers | under 7% of cell area | engine 1.79%, top 2.34%, cluster 1.94% | run 16, 905c442 |
| static IR drop | 0.8% engine, 1.6% top | engine 0.83% VDD, 1.02% VSS at the filtering load (0.67% and 0.62% with run 15's tap spread, power and ir alone); cluster 1.65% VDD, 1.37% VSS at the filtering load and 1.06%, 1.18% under BIST, each engine at its run's power (run 14); not read in run 16 | run 16, 905c442; run 15, 5d2081b |

The runs are recorded in `runs/`, each with its record.

## Closed and open

Closed since run 13: the engine's port skew and empty clock buffers, its
slack margin (+10.4 ps setup, +7.4 ps hold), the flat clock skew of the cluster (190.8 to 90.4 ps at SS), the doubled
standard cells in the cluster's GDS, and the pixel window's structure, whose
per-pin margin is now positive. Open items stand in `signoff/pending` with
their figures:

- the pixel window at the top: sign-off setup -10.0 ps at SS and hold
  -4.6 ps at FF on the engines' pixel pins (run 16). The per-pin margin
  that no buffer changes is +3.4 ps at least, so the window must be
  centred within a few picoseconds, or the pixel inputs get a register
  stage in the north band (Dillon-DBF design plan, Pixel window);
- the TAP reset's slew and recovery and one synchronizer on a scan lockup
  latch at the top (run 16), fixed in the flow by later commits that no
  sign-off run has read;
- IR drop: the engine of run 16 at 0.83% and 1.02% against 0.8% (0.67% and
  0.62% with run 15's taps, power and ir alone), the top at 1.65% on VDD
  against 1.6% (run 14). The make targets for the top's BIST load count
  the engines at 0 mW;
- the top's port skew and IR in run 16, which its killed run never read;
- a top routed with the engine's new abstract (run 17 pin rows) at the
  project's 8 threads, and sign-off on such a layout;
- the cluster's mutation score, 24 of 30 against 26; the nine survivors
  were replayed and traced (Dillon-DBF project checks, Mutant survivors);
- release 1.0, which waits for a whole `make signoff` run on a clean
  checkout.

## Using it

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL, with the memory wrappers' read bypass checkers bound, in the simulator and in Verilator, its six pixel-port checks each on a spoiled expectation, then the eleven unit benches and each on a bad input |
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
| `make check-physical` | clock skew by clock edge, utilization, hold buffers and flat timing (needs the clock tree and routed parasitics; a level without them fails) |
| `make check-routed` | the floorplan and scan targets on the final layout of each level |
| `make docs`, `make docs-negative` | every document built with docutils, any warning failing it, and the build on broken inputs |
| `make signoff` | the whole sign-off at both levels, then the project's own checks on the final layouts (`make checks`) |
| `make views`, `make views-negative` | the hand-off views of both levels in `build/views/` (GDS, netlist, SPEF, SDC, the engine's LEF and Liberty, scan chain definitions), each read back, and each read-back on a damaged copy |
| `bash .ci/run` | what CI runs on every landing |

The test command is `make test`. The project needs the machine's `signoff`
command, which is its sign-off, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, OpenROAD, KLayout's Python module, docutils, Python 3
and the team's synthesis, layout, simulation and equivalence tools. Their
versions and which tool runs each step are listed in `tools/README.rst`, and
everything that names them lives in `tools/`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, beat formats, registers, TAP and resets.
- `doc/design_review.rst`: the review table.
- `doc/protocol_models.rst`: the protocol models and what they found.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst`: the project's own gate-level and physical checks,
  bench coverage and the mutant survivors.
- `runs/`: the table of runs and their records.

