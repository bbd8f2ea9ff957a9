# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Routed cluster, run 29](runs/dbf_cluster_routed_r29.png)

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
SIGNOFF PASS at the filtering load; its power and IR under the BIST load
were judged in run 29. The top's sign-off on
that build ran as two partial runs: its routing check alone, which passes
(0 rule violations, shorts or opens), and every other check in one run,
in which, of the checks that failed on the top of commit `7cad85d`, these pass:
electrical (31 items), slack (96 items; setup +1.5 ps at SS, hold +1.3 ps
at TT at the worst), LVS, IR drop (1.35% and 1.36%), and with them the
bench, coverage, the gate-level runs and the proofs. That run was stopped
before its DRC, mutants, clocks, SDC, constrained, exceptions, levels and
record checks had ended.

Run 29 (`runs/r29_bist_status.rst`) repairs BIST_STATUS at the end of a
run, which could read neither `running` nor `done` for one `tck` cycle:
`running` now holds until the cycle after `done` is set (Dillon-DBF
interface, TAP), and the unit bench `tb_top_bist_status` reads 424
captures across the end of a run. The top is laid out once from synthesis
on that RTL (commit `6924424`) and closes in the flow (setup +1.5 ps at SS,
hold +0.3 ps, no router violation). The steps of `make signoff` were run on
that build one by one, not as one command; the engine's layout is run 28's.
The engine's whole sign-off gives
SIGNOFF PASS, and its power and IR under the BIST load pass (0.662% on VDD,
0.700% on VSS at 44.57 mW), so the engine is **signed off** at both loads.
The top's whole sign-off on that build gives SIGNOFF OPEN: 28 checks pass,
among them slack (setup +3.3 ps at SS, hold +3.9 ps at FF), electrical,
DRC, LVS, routing and IR drop (1.33% and 1.37%), and only the mutants are
open, in their `tool:` row. Its power and IR under the BIST load pass
(0.897% and 1.027% at 258.0 mW), its record is renewed, and the project's
checks pass with their misses listed in `signoff/pending`. So the cluster is
**not signed off**, on the mutants alone.

## Targets and results

Figures are from run 19 unless the run column says otherwise. Run 21 is the
top's whole sign-off on the flow of commit `eb5f13a`, on the RTL before the
repairs. Runs 24, 25, 27, 28 and 29 are the engine's whole sign-offs on the
repaired RTL, and runs 28 and 29 are both levels as a clean checkout builds
them; run 29 is the top's whole sign-off on its build.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock, engine | 680.3 ps at SS, 0.63 V, 100 C | sign-off setup +13.1 ps at SS; hold +20.2 ps at SS, +13.9 at TT, +8.6 at FF; every mode | runs 24, 25, 27, 28 and 29, fe47cb1, ee6164a, 8129193, fe78d49 and cf79473 |
| core clock, cluster | | sign-off setup +3.3 ps at SS, +53.4 at TT, +77.1 at FF; hold +6.8, +4.1, +3.9 ps; func, capture, bist and jtag (shift: setup +498.4 ps at SS) | run 29, d2d66bc |
| pixel window | setup at SS and hold at FF both met | met: flow gate setup +1.5 ps at SS, hold +0.3 ps at SS and +2.0 ps at FF; sign-off as the row above | run 29, d2d66bc |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.8 | sign-off bench, run 24 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 4,986 clk cycles from `trst_n` on the routed netlists of both levels | run 29, d2d66bc |
| cluster size | about 185,000 placed instances at two filter units (estimate) | 393,690 placed (run 16 census; 279,127 synthesized cells), at the smallest allowed `FILTER_UNITS` (2) | run 16 |
| engine utilization | 58% | 57.99% sized, 62.57% routed (sign-off) | run 24, fe47cb1 |
| outline | 3:1, 263,826 um2 and 24,013 um2 | 889.920 x 296.460 um (3.00:1); engines 207.144 x 115.560 um, 23,938 um2 | run 24 |
| routing | no DRC | engine: 0 router faults, 0 judged by sign-off (runs 24, 25, 28 and 29); cluster: 0 router faults, sign-off's routing check 0 rule violations, 0 shorts and 0 opens of 117,746 nets, and its deck passes (run 29) | runs 24 to 29 |
| SLVT | 28% of cells or fewer | 14.37% (engine), 13.61% (cluster) | run 21, eb5f13a |
| scan balance | within 2% | chains of 1,800 to 1,801 flops (engine), 9,561 to 9,562 (cluster) | run 21, eb5f13a |
| mutants | 85% of 30, 70% of 20 in control | engine 28 of 30, 19 of 20 (runs 24 to 29); cluster 25 of 30 (open), 16 of 20 (runs 26, 27 and 29), 25 of 28 with the two survivors that `make check-survivors` proves equivalent | runs 24 to 29 |
| line and branch coverage | 90% | engine 99.51% and 99.45%; cluster 99.71% and 99.58% | run 29 |
| clock skew | 60 ps in a partition, 120 ps across | engine 48.8 ps (sign-off, runs 24, 28 and 29); cluster flat 77.6 ps at SS, 51.2 ps at FF (project check on run 29's build) | runs 24 and 29 |
| port registers | within 34.0 ps of the mean | engine 26.0 ps (sign-off, run 24); cluster: sign-off's port skew items pass (run 21) | run 21 and run 24 |
| clock slew | 60 ps | engine 36.5 ps (run 24); cluster 52.8 ps at TT (run 21) | run 21 and run 24 |
| hold buffers | under 7% of cell area | engine 1.71%, top 3.93%, cluster 2.34% (run 21); top 3.97%, cluster 3.18% (project check, run 29) | runs 21 and 29 |
| static IR drop | 0.8% engine, 1.6% top | filtering load: engine 0.548% VDD, 0.530% VSS; cluster 1.33% VDD, 1.37% VSS. BIST load: engine 0.662% VDD, 0.700% VSS at 44.57 mW; cluster 0.897% VDD, 1.027% VSS at 258.0 mW | run 29 |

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
checks on a top that a clean checkout builds. Closed in run 29: BIST_STATUS
read at the end of a run (RTL and unit bench), the engine's sign-off at
both loads on the build that a clean checkout makes, and every check of the
top's whole sign-off on that build but its mutants, with the top's record
(rewritten by that run) and its power and IR under the BIST load.

Open items stand in `signoff/pending` with their figures:

- the cluster's mutation score, 25 of 30 against 26 (runs 26 and 29). This
  row is a `tool:` row, since sign-off does not try survivors for
  equivalence on a design of this size. `make check-survivors` stands in
  for that proof on two survivors, which leaves 25 of 28. The others change
  no output that the interface fixes (Dillon-DBF verification notes,
  Mutant survivors);
- the project's flat timing on run 29's build, where the top's sign-off
  passes: -14.7 ps of setup at SS inside each engine, as on runs 25 and 28,
  and -1.3 ps of hold at SS at a pixel input register of slice 0. The
  layout tool's timer adds a delay for gate inputs that switch together in
  the engines, which it does not add on the engine alone (run 26 record).
  `make check-physical` prints both misses as pending;
- the project's floorplan check on the routed top (`make check-routed`): 41
  of 3,404 arbiter registers lie up to 4.4 um inside the SRAM pin channels
  on run 29's build, moved there by the clock tree stage after the
  arbiter's region is released. `make check-routed` prints the miss as
  pending.

Also open, and not in `signoff/pending`:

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
| `make tap-eco-cluster TAP_ECO_BASE=DIR` | the TAP's functional ECO (stage `12_tap_eco`) on the routed top in DIR (its `11_eco` database and DEF and its netlist), then the top's final files from it; it runs at commit `e25e32a`, where run 27 used it on run 25's build. It stays in the tree outside the default build and CI, since the top is laid out from synthesis |
| `make macro-views`, `make ir`, `make ir-engine-bist` | the macros' Liberty copies at the specification's power, and sign-off's power and IR checks under each load |
| `make check-physical` | clock skew by clock edge, utilization, hold buffers and flat timing (needs the clock tree and routed parasitics; a level without them fails); a flat slack miss that `signoff/pending` lists as `flat_slack_dbf_cluster` is printed as pending |
| `make check-routed` | the floorplan and scan targets on the final layout of each level; a miss that `signoff/pending` lists under its key is printed as pending |
| `make census-engine`, `make census-cluster`, `make census-negative` | every placed instance of a stage's database counted by its source, and the census on bad inputs |
| `make docs`, `make docs-negative` | every document built with docutils, any warning failing it, and the build on broken inputs |
| `make signoff` | the whole sign-off at both levels (filtering load), power and IR under the BIST load at both levels, then the project's own checks on the final layouts (`make checks`) |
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

