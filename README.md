# Dillon-DBF

Dillon-DBF is the H.264 deblocking-filter cluster of one encoder core, built in
ASAP7 for 1.47 GHz. Four `dbf_engine` partitions, each filtering four
interleaved macroblock rows, sit along the north edge of `dbf_cluster`, whose
south spine holds the above-row store of sixteen 256x128 SRAMs, the writeback
stages, the AHB-Lite registers, the BIST controllers and the TAP. Every edge is
filtered as ITU-T H.264 clause 8.7 defines it for frame macroblocks, bit for
bit in the standard's macroblock order.

![Routed cluster, run 23](runs/dbf_cluster_routed_r23.png)

Release 1.0 (tag `v1.0`) is commit `f0199aa` with these notes. Its figures
come from run 19, a whole `make signoff` on a clean checkout of that commit
at 8 layout threads (2 h 16 min), recorded in `runs/r19_release.rst`; the
release notes are in `doc/release_notes.rst`. At that release the engine
was **signed off** (SIGNOFF PASS). The cluster is **not signed off**: its run failed
electrical, ir and clocks, holds its slack and mutants as open items, and
was killed for lack of memory after 25 of its checks had reported, with a
CI trial running beside it.

Since 1.0, run 20 (`runs/r20_top_closure.rst`) closed the top's electrical,
clocks and ir checks and the TAP reset's recovery, and run 21
(`runs/r21_top_closure.rst`) closed its slack in every mode and corner: the
top's flow now times its routed wires on the extraction that sign-off runs,
and the north band's clock chains aim apart at SS and FF. In run 21, on the
flow of commit `eb5f13a`, the engine passes again (SIGNOFF PASS) and the top's
sign-off passes 28 checks with only mutants open (SIGNOFF OPEN). The cluster
is therefore still **not signed off**: its mutation score (24 of 30 against
26) stays open, as does the project's flat timing.

Run 22 (`runs/r22_rtl_repairs.rst`) lays both levels out again after RTL
repairs at both levels: the AHB slave's release, the writeback valid in
reset, the picture barrier against the writeback stages, the BIST start
handshake and restart, and the engine's above-row requests and responses.
It is the CI script on a clean clone of commit `1c1934c`. The engine's whole
sign-off on that build passes slack (+14.2 ps setup at SS, +7.1 ps hold),
IR, clocks, mutants and the physical checks, but fails the outline goal:
the new request and response entries grow the die to 24,836 um2 against
the specification's 24,013. It also fails the record, whose bench window
moved. The top's whole sign-off has not been run on the new layout. On the
current RTL neither level is therefore **signed off**. The top's sign-off
figures below are run 21's, on the RTL before the repairs.

Run 23 (`runs/r23_bist_restart.rst`) lays the top out again on the RTL of
commit `7aef471`, after two more top repairs: a BIST restart holds the
collars' clear until every read of the old run has been compared, and
`done` passes a register on its way from the sequencers. The engine keeps
run 22's layout, since its netlist at two filter units is unchanged (the
rate repair at four units is built only above two). The top's flow now
misses setup by 6.4 ps at SS on two pixel slices and meets hold, where run
22 missed by 12.8 ps and 3.5 ps. The top's sign-off on that build, run
without drc, the bench, coverage, mutants and the gate-level checks, misses
setup by 6.8 ps at SS on 117 pixel slice registers and passes hold, and its
static IR drop reads 1.86% on VDD and 2.03% on VSS against 1.6%, where run
21 read 1.49% and 1.30%. Crossings, electrical, power, LVS, equivalence,
placement and grid pass, and routing, clocks and the constraint checks had
not reported when this was written. Neither level is therefore **signed off** on the
current RTL.

## Targets and results

Figures are from run 19 unless the run column says otherwise. Run 21 is the
top's whole sign-off on the flow of commit `eb5f13a`, with the engine's whole
sign-off on the same build, both on the RTL before the repairs. Run 22 is the
layout of the repaired RTL, with the engine's whole sign-off. Run 23 is the
top's layout after the BIST restart repair, with part of its sign-off.

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock, engine | 680.3 ps at SS, 0.63 V, 100 C | sign-off setup +14.2 ps at SS; hold +19.8 ps at SS, +12.7 at TT, +7.1 at FF; every mode | run 22, 1c1934c |
| core clock, cluster, run 23 | | sign-off setup -6.8 ps at SS on 117 pixel slice registers (open); hold and every other mode and corner met | run 23, 7aef471 |
| core clock, cluster | | sign-off setup +1.5 ps at SS, +52.7 at TT, +75.8 at FF; hold +10.0, +1.7, +1.6 ps; func, capture, bist and jtag (shift: setup +463.9 ps at SS); trst_n recovery met | run 21, eb5f13a |
| pixel window | setup at SS and hold at FF both met | met in sign-off (within the cluster's figures above); flow gate setup +2.0 ps at SS, hold +1.0 ps at FF | run 21, eb5f13a |
| throughput at 2 filter units | 32 cycles per MB or fewer | 25.8 | sign-off bench, run 19 |
| issue loop | 8 cycles or fewer | 8 (assertion in the engine) | testbench |
| BIST through the TAP | within 50,000 cycles | 7,338 clk cycles on the routed netlists of both levels | run 19, f0199aa |
| cluster size | about 185,000 placed instances at two filter units (estimate) | 393,690 placed (run 16 census; 279,127 synthesized cells), at the smallest allowed `FILTER_UNITS` (2) | run 16 |
| engine utilization | 58% | 60.02% placed before the clock tree (allowed 57% to 61%), 61.53% routed | run 19, f0199aa |
| outline | 3:1, 263,826 um2 and 24,013 um2 | 889.920 x 296.460 um (3.00:1), engines 207.792 x 115.560 um (run 8); run 22's engine 214.920 x 115.560 um, 24,836 um2 (open) | run 8 and run 22 |
| routing | no DRC | engine: 0 router faults, 0 judged by sign-off (32,304 stock markers, run 19); cluster: 0 router faults, 0 judged by sign-off's deck (run 21) | run 19 and run 21 |
| SLVT | 28% of cells or fewer | 14.37% (engine), 13.61% (cluster) | run 21, eb5f13a |
| scan balance | within 2% | chains of 1,800 to 1,801 flops (engine), 9,561 to 9,562 (cluster) | run 21, eb5f13a |
| mutants | 85% of 30, 70% of 20 in control | engine 28 of 30, 19 of 20 (run 19); cluster 24 of 30 (open, run 21) | run 19 and run 21 |
| line and branch coverage | 90% | engine 99.5% and 99.4%; cluster: sign-off's coverage check passes | run 19, f0199aa |
| clock skew | 60 ps in a partition, 120 ps across | engine 42.7 ps (sign-off, run 19), 46.3 ps (project check); cluster flat 88.2 ps at SS, 64.7 ps at FF (run 21) | run 19 and run 21 |
| port registers | within 34.0 ps of the mean | engine 24.6 ps at SS, 19.0 at TT, 16.5 at FF; cluster: sign-off's port skew items pass | run 19, f0199aa |
| clock slew | 60 ps | engine 32.1 ps (run 19); cluster 52.8 ps at TT (run 21) | run 19 and run 21 |
| hold buffers | under 7% of cell area | engine 1.71%, top 3.93%, cluster 2.34% | run 21, eb5f13a |
| static IR drop | 0.8% engine, 1.6% top | filtering load: engine 0.666% VDD, 0.622% VSS (run 19); cluster 1.49% VDD, 1.30% VSS at 397.6 mW (run 21). BIST load: engine 0.717% VDD, 0.718% VSS (47.2 mW, run 19's build); cluster 1.06% VDD, 1.18% VSS in run 14 on an older grid, not measured since; cluster at the filtering load on run 23's layout 1.863% VDD, 2.028% VSS (open) | run 14, run 19, run 21 and run 23 |

The runs are recorded in `runs/`, each with its record.

## Closed and open

Closed in run 19: the engine's whole sign-off, the router's faults at the
engines' pins, the top's crossings, and the pixel window's structure (a
register slice on every pixel port, run 18). Closed in run 20: the top's
electrical check, its clock slew at TT, its IR drop at the filtering load
(north band feed) and the TAP reset's recovery (a reset tree in the ECO).
Closed in run 21: the top's slack in every mode and corner, and the flow
gate's slack. Open items stand in `signoff/pending` with their figures:

- the top's slack on run 23's layout, where the flow's own timing on the
  sign-off extraction misses setup by 6.4 ps at SS on pixel slices 1 and 0
  and meets hold, and one router fault at engine 3's abstract;
- the engine's outline, 24,836 um2 against 24,013 after the above client's
  new entries (run 22), and both levels' record, whose bench window moved
  with the new bench cases;
- the cluster's mutation score, 24 of 30 against 26; the nine survivors
  change no output that the interface fixes (Dillon-DBF verification notes,
  Mutant survivors);
- the project's flat timing, -7.2 ps of setup at SS on the output
  `pix1_ready` and -1.2 ps of hold at FF on pixel slice 2 (run 21's build),
  where the top's sign-off passes; the difference is not traced;
- the cluster's IR drop at the filtering load on run 23's layout, 1.863%
  on VDD and 2.028% on VSS against 1.6%, at the SRAM clock taps in the
  spine; the bench's power window moved with the new bench cases, and the
  cause is not traced;
- the cluster's IR drop under the BIST load, last measured in run 14 on
  the grid of that time (1.06% VDD, 1.18% VSS); `make signoff` now judges
  it, but it has not been run on the current grid.

Also open, and not in `signoff/pending` because no sign-off check reads
them:

- the top's whole sign-off on run 23's layout: only the checks listed in
  its record were run (drc, the bench, coverage, mutants, gate-level runs
  and the record were left out), and the engine's whole sign-off was not
  repeated on the current RTL, whose netlist is run 22's;
- the engine's rate repair at four filter units (not the built
  configuration) is measured by the engine bench only (19.26 to 19.48
  cycles per MB against 20); it has not been synthesized for timing at
  four units.

## Using it

| command | what it does |
|---|---|
| `make test` | the testbench's twelve runs on the RTL, with the memory wrappers' read bypass checkers bound, in the simulator and in Verilator, fourteen of its port, reset, picture and BIST checks each on a spoiled expectation, the eleven unit benches and each on a bad input, then the engine bench's runs at two and four filter units with its listed misses (`tb/engine/misses.txt`) and bad inputs |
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
| `make census-engine`, `make census-cluster`, `make census-negative` | every placed instance of a stage's database counted by its source, and the census on bad inputs |
| `make docs`, `make docs-negative` | every document built with docutils, any warning failing it, and the build on broken inputs |
| `make signoff` | the whole sign-off at both levels (filtering load), power and IR under the BIST load at both levels, then the project's own checks on the final layouts (`make checks`) |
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

