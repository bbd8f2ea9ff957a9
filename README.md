# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Routed cluster, run 28](runs/dbf_cluster_routed_r28.png)

Release 1.0 (tag `v1.0`) is commit `f0199aa` with these notes. Its figures
come from run 19, a whole `make signoff` on a clean checkout of that commit
at 8 layout threads (2 h 16 min), recorded in `runs/r19_release.rst`; the
release notes are in `doc/release_notes.rst`. At that release the engine
was **signed off** (SIGNOFF PASS) and the cluster was not.

Runs 20 and 21 (`runs/r20_top_closure.rst`, `runs/r21_top_closure.rst`)
closed the top's electrical, clocks and IR checks and its slack, and left
only its mutants open in its sign-off. Runs 22 and 23
(`runs/r22_rtl_repairs.rst`, `runs/r23_bist_restart.rst`) laid both levels
out again after RTL repairs at both levels (the AHB slave's release, the
writeback valid in reset, the picture barrier, the BIST start and restart,
and the engine's above-row requests and responses). Those repairs grew the
engine's die past the specification's outline, and the top's pixel window
and its static IR drop opened again.

Run 24 (`runs/r24_engine_outline.rst`) brings the engine back inside its
outline, 207.144 x 115.560 um (23,938 um2 against 24,013), with clock gates
shared by up to 64 registers and two port stages fewer, and adds M5 straps
at the SRAM pin edges of the spine.

Run 25 (`runs/r25_pixel_window.rst`) repairs the TAP's fail flags, which
could read as passed for two `tck` cycles after `rst_n`, and lays the top
out again on run 24's engine. The engine's whole sign-off on this tree
(commit `ee6164a`, with `--record`) gives SIGNOFF PASS, and its power and IR
under the BIST load pass (0.662% VDD, 0.700% VSS at 44.56 mW), so the
engine is **signed off** on the repaired RTL. The top's flow now
restores port buffers that placement repair takes out, builds the north
band's clock trees in RVT and aims them 12 ps late at SS and 10 ps early at
FF, sizes the pixel inputs' cells for their window in the ECO, and places
the TAP reset tree's repeaters by the wire on each net.

Run 26 (`runs/r26_top_signoff.rst`) is the top's whole sign-off on run 25's
layout (commit `7bbea2f`, with `--record`). Every check that judges the
design passes, 28 in all, among them slack in every mode and corner (setup
+2.0 ps at SS, hold +2.0 ps at TT), DRC, LVS, the bench, coverage, the
gate-level runs and IR drop (1.35% and 1.36% at 383.4 mW). Its verdict is
SIGNOFF FAIL, because the record check failed the pending row that called
the top's record stale, which the same run rewrote. That row is removed.
The mutants check stays open at 25 of 30 against 26. Sign-off does not try
survivors for equivalence on a design of this size, and the project's own
proofs (`make check-survivors`) show that two survivors change no output,
which leaves 25 of 28, so its pending row starts with `tool:`.

Run 27 (`runs/r27_tap_eco.rst`) repairs the TAP once more: a reset of the
`clk` domain just after a BIST run ended could make BIST_STATUS read `done`
with the fail flags already cleared. The TAP now shows `done` only once it
has held for two falling `tck` edges past the flag sample, four `tck`
cycles after the `clk` side sets it (Dillon-DBF interface, TAP), and the
bench times `rst_n` against the end of a run. The top laid out from
synthesis on that RTL did not close, and run 27 carried the TAP change
into run 25's routed top by a functional ECO instead, whose base is a build
product that a clean checkout does not have.

Run 28 (`runs/r28_clean_top.rst`) builds both levels from an empty build
folder, as a clean checkout's `make signoff` does. The top from synthesis
had failed there because the arbiter's logic, kept out of the arbiter's
placement region, crowded the SRAM pin channels beside it. That logic now
joins the region, which is released once placement has made its cells
legal, and the top closes in the flow (setup +2.6 ps at SS, hold +3.1 ps,
no router violation). The engine's whole sign-off on that build gives
SIGNOFF PASS, so the engine is **signed off** on it. The top's sign-off on
that build ran as two partial runs: its routing check alone, which passes
(0 rule violations, shorts or opens), and every other check in one run,
in which, of the checks that failed on the top of commit `7cad85d`, these pass:
electrical (31 items), slack (96 items; setup +1.5 ps at SS, hold +1.3 ps
at TT at the worst), LVS, IR drop (1.35% and 1.36%), and with them the
bench, coverage, the gate-level runs and the proofs. That run was stopped
before its DRC, mutants, clocks, SDC, constrained, exceptions, levels and
record checks had ended, so the top's record still holds run 26's figures
and the cluster is **not signed off**.

## Targets and results

Figures are from run 19 unless the run column says otherwise. Run 21 is the
top's whole sign-off on the flow of commit `eb5f13a`, on the RTL before the
repairs. Runs 24, 25, 27 and 28 are the engine's whole sign-offs on the
repaired RTL, and run 28 is both levels as a clean checkout builds them,
with the top's sign-off on that build.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock, engine | 680.3 ps at SS, 0.63 V, 100 C | sign-off setup +13.1 ps at SS; hold +20.2 ps at SS, +13.9 at TT, +8.6 at FF; every mode | runs 24, 25, 27 and 28, fe47cb1, ee6164a, 8129193 and fe78d49 |
| core clock, cluster | | sign-off setup +1.5 ps at SS, +51.0 at TT, +71.3 at FF; hold +1.6, +1.3, +4.5 ps; func, capture, bist and jtag (shift: setup +472.6 ps at SS) | run 28, fe78d49 |
| pixel window | setup at SS and hold at FF both met | met: flow gate setup +2.6 ps at SS, hold +3.1 ps at SS and +3.5 ps at FF; sign-off as the row above | run 28, fe78d49 |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.8 | sign-off bench, run 24 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 7,544 clk cycles on the routed netlists of both levels | run 28, fe78d49 |
| cluster size | about 185,000 placed instances at two filter units (estimate) | 393,690 placed (run 16 census; 279,127 synthesized cells), at the smallest allowed `FILTER_UNITS` (2) | run 16 |
| engine utilization | 58% | 57.99% sized, 62.57% routed (sign-off) | run 24, fe47cb1 |
| outline | 3:1, 263,826 um2 and 24,013 um2 | 889.920 x 296.460 um (3.00:1); engines 207.144 x 115.560 um, 23,938 um2 | run 24 |
| routing | no DRC | engine: 0 router faults, 0 judged by sign-off (runs 24, 25 and 28); cluster: 0 router faults, and sign-off's routing check 0 rule violations, 0 shorts and 0 opens of 121,503 nets (run 28); sign-off's deck not run to its end on run 28's top (run 26: 0 on run 25's) | runs 24 to 28 |
| SLVT | 28% of cells or fewer | 14.37% (engine), 13.61% (cluster) | run 21, eb5f13a |
| scan balance | within 2% | chains of 1,800 to 1,801 flops (engine), 9,561 to 9,562 (cluster) | run 21, eb5f13a |
| mutants | 85% of 30, 70% of 20 in control | engine 28 of 30, 19 of 20 (runs 24, 25, 27 and 28); cluster 25 of 30 (open), 16 of 20 (runs 26 and 27; not run to its end on run 28), 25 of 28 with the two survivors that `make check-survivors` proves equivalent (run 26) | runs 24 to 28 |
| line and branch coverage | 90% | engine 99.51% and 99.45% (run 28); cluster passes (sign-off's three items, run 28; 99.71% and 99.72% in run 26) | runs 26 and 28 |
| clock skew | 60 ps in a partition, 120 ps across | engine 48.8 ps (sign-off, runs 24 and 28); cluster flat 83.2 ps at SS, 61.8 ps at FF (project check on run 28's build) | runs 24 and 28 |
| port registers | within 34.0 ps of the mean | engine 26.0 ps (sign-off, run 24); cluster: sign-off's port skew items pass (run 21) | run 21 and run 24 |
| clock slew | 60 ps | engine 36.5 ps (run 24); cluster 52.8 ps at TT (run 21) | run 21 and run 24 |
| hold buffers | under 7% of cell area | engine 1.71%, top 3.93%, cluster 2.34% (run 21); cluster 3.28% (project check, run 28) | runs 21 and 28 |
| static IR drop | 0.8% engine, 1.6% top | filtering load: engine 0.548% VDD, 0.530% VSS (run 28); cluster 1.35% VDD, 1.36% VSS (run 28). BIST load: engine 0.662% VDD, 0.700% VSS at 44.56 mW (run 25, on run 24's layout); cluster 1.01% VDD, 1.11% VSS at 260.2 mW (run 25); neither was run again on run 28's build | runs 25 and 28 |

The runs are recorded in `runs/`, each with its record.

## Closed and open

Closed in run 19: the engine's whole sign-off, the router's faults at the
engines' pins, the top's crossings, and the pixel window's structure (a
register slice on every pixel port, run 18). Closed in run 20: the top's
electrical check, its clock slew at TT, its IR drop at the filtering load
(north band feed) and the TAP reset's recovery (a reset tree in the ECO).
Closed in run 21: the top's slack in every mode and corner, and the flow
gate's slack. Closed in run 24: the engine's outline and record, and the
top's IR drop at the filtering load on the repaired RTL (M5 straps at the
SRAM pin edges). Closed in run 25: the engine's sign-off on the repaired
RTL with its BIST load, and the top's slack, electrical check, flow gate
and power and IR under the BIST load on the repaired RTL. Closed in run 26:
every check of the top's whole sign-off on the repaired RTL but its
mutants, and the top's record (rewritten by that run). Closed in run 27:
BIST_STATUS read across a reset at the end of a run (RTL and bench), and
the engine's sign-off on that RTL. Closed in run 28: the top from
synthesis, as a clean checkout builds it, through the flow gate (setup,
hold and router faults), and the engine's sign-off on that build.
Closed in run 28 as well: the top's routing, electrical, slack, LVS and IR
checks on a top that a clean checkout builds. Open items stand in `signoff/pending` with their figures:

- the cluster's mutation score, 25 of 30 against 26 (run 26). This row is
  a `tool:` row, since sign-off does not try survivors for equivalence on a
  design of this size. `make check-survivors` stands in for that proof on
  two survivors, which leaves 25 of 28. The others change no output that
  the interface fixes (Dillon-DBF verification notes, Mutant survivors);
- the project's flat timing, -14.7 ps of setup at SS inside each engine on
  run 28's build as on run 25's, where the top's sign-off passes. The layout
  tool's timer adds a delay for gate inputs that switch together there,
  which it does not add on the engine alone (run 26 record). `make
  check-physical` prints this miss as pending;

Also open, and not in `signoff/pending` because no sign-off check reads
them:

- the project's floorplan check on the routed top (`make check-routed`,
  part of `make checks` and so of `make signoff`) fails on 4 of 3,404
  arbiter registers whose right edge lies 0.01 um past the arbiter region's
  east edge, in the pin channel of SRAM 8; the clock tree's legalization and
  the ECO moved them after the region was released (run 28 record);
- the top's sign-off on run 28's build is not complete: the run of every
  check but routing was stopped before its DRC, mutants, clocks, SDC,
  constrained, exceptions, levels and record checks had ended, so no
  sign-off verdict covers that top, and its record (`runs/signoff.csv`)
  holds run 26's figures; the record item `excepted_endpoints` read 2,492
  against 2,484 recorded on the TAP repair's RTL (a clean checkout's run
  on commit `7cad85d`);
- power and IR under the BIST load were not run on run 28's build (`make
  ir-cluster-bist`, part of `make signoff`);
- the engine at four filter units (not the built configuration) is measured
  by the engine bench only (19.20 to 20.00 cycles per MB against 20); it has
  not been synthesized for timing at four units.

## Using it

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL, with the memory wrappers' read bypass checkers bound, in the simulator and in Verilator, sixteen of its port, reset, picture and BIST checks each on a spoiled expectation, the twelve unit benches and each on a bad input, then the engine bench's runs at two and four filter units with its listed misses (`tb/engine/misses.txt`) and bad inputs |
| `make coverage`, `make coverage-negative` | line and branch coverage of the twelve runs, and the report on bad inputs |
| `make model` | the two protocol models (needs the Debian package rumur) |
| `make synth-engine`, `make synth-cluster` | synthesis of each level |
| `make place-engine`, `make place-cluster` | floorplan, power grid, scan, placement |
| `make equiv-engine` | equivalence of the engine's last netlist with its RTL |
| `make early` | the sign-off command's early checks at both levels |
| `make check-floorplan-dbf_engine`, `make check-floorplan-dbf_cluster` | the floorplan and scan targets of each level |
| `make check-gate`, `make check-gate-negative` | scan shift, unknown outputs after reset and BIST through the TAP on the layout's netlists, and each on a bad input |
| `make check-survivors`, `make check-survivors-negative` | equivalence proofs of two mutations that sign-off leaves alive, each at the level of its module, and each proof on a bit that reaches an output, which must fail |
| `make gate-engine`, `make gate-cluster`, `make gate-negative` | the flow's own gate on each level's last database (constraints, placement, supply, routing, router DRC and slack against the pending list), and its bad inputs |
| `make clock-engine`, `make route-engine`, `make final-engine`, and the same for `cluster` | clock tree, global and detailed routing, and the final stage with fill, extraction, GDS, the ECO and (for the engine) its abstracts |
| `make tap-eco-cluster TAP_ECO_BASE=DIR` | the TAP's functional ECO (stage `12_tap_eco`) on the routed top in DIR (its `11_eco` database and DEF and its netlist; run 27 used run 25's build), then the top's final files from it; the base is a build product and is not committed, and the default flow does not use it |
| `make macro-views`, `make ir`, `make ir-engine-bist` | the macros' Liberty copies at the specification's power, and sign-off's power and IR checks under each load |
| `make check-physical` | clock skew by clock edge, utilization, hold buffers and flat timing (needs the clock tree and routed parasitics; a level without them fails); a flat slack miss that `signoff/pending` lists as `flat_slack_dbf_cluster` is printed as pending |
| `make check-routed` | the floorplan and scan targets on the final layout of each level |
| `make census-engine`, `make census-cluster`, `make census-negative` | every placed instance of a stage's database counted by its source, and the census on bad inputs |
| `make docs`, `make docs-negative` | every document built with docutils, any warning failing it, and the build on broken inputs |
| `make signoff` | the whole sign-off at both levels (filtering load), power and IR under the BIST load at both levels, then the project's own checks on the final layouts (`make checks`); with `CLUSTER_FINAL_STAGE=12_tap_eco` and `TAP_ECO_BASE`, on the top of the TAP ECO |
| `make views`, `make views-negative` | the hand-off views of both levels in `build/views/` (GDS, netlist, SPEF, SDC, the engine's LEF and Liberty, scan chain definitions), each read back, and each read-back on a damaged copy |
| `bash .ci/run` | what CI runs on every landing |

The test command is `make test`. The project needs the machine's `signoff`
command, which is its sign-off, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, OpenROAD, Yosys, KLayout's Python module, docutils, Python 3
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

