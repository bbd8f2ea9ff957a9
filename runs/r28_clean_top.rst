Run 28: the top from synthesis, with the arbiter's logic in its region
======================================================================

A whole ``make signoff`` on a clean checkout of commit ``7cad85d`` judged
the top that ``make`` lays out from synthesis, not the TAP ECO's top of run
27, whose base is a build product. That top failed sign-off's slack (-50.2
ps at SS, 220 endpoints), electrical (one pin at 0.3256 ns against 0.32),
record, DRC (M6.S.2), LVS (46 shorts) and routing checks, none of which the
pending list covered. Run 28 finds the cause of that top's crowding,
repairs the placement of the arbiter, and builds both levels from an empty
build folder at 8 layout threads.

Both levels start from the committed files: synthesis, the engine's flow
(16 min on this machine) and the top's flow. The engine's ECO stage runs on
the flow of commit ``5bf6132`` and later, so the engine differs from run
24's, which runs 24, 25 and 27 signed off.

The crowding
------------

The first build (the flow of ``7cad85d``) repeated run 27's top: global
route left 98 edges over capacity (52 on M6, 27 on M2), at x 400 to 416 um
and y 110 to 140 um, and the setup at global route read -97.1 ps (total
-29,840 ps) on the arbiter's response entries and the write data of the
far pairs.

That spot is the pin channel between SRAM pair 3 and the arbiter's region,
level with the write-data pins of SRAM 7 (``wd_in``, 48 to 70 um up the
macro). The arbiter's region held its 3,966 registers alone, and the placer
keeps every other cell out of a region, so the arbiter's logic sat in the
two pin channels beside it. A count of the placed top (detailed placement) in the SRAM band, by
column:

.. list-table::
   :header-rows: 1

   * - column
     - first build: arbiter registers, other cells, buffers
     - final build: the same
   * - x 400 to 412 um (pin channel, west)
     - 0, 2,543, 1,067
     - 14, 2,073, 489
   * - x 412 to 476 um (region)
     - 3,008, 407, 353
     - 3,176, 5,229, 1,028
   * - x 476 to 488 um (pin channel and the region's last 3 um, east)
     - 241, 2,218, 1,086
     - 171, 1,762, 795

Four placements were tried from the same synthesis and engine, each from
global placement to global route, at 8 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - edges over capacity (after repair)
     - setup at global route, SS
   * - first build (region of registers alone)
     - 96
     - -97.1 ps, total -29,840 ps
   * - region 8 um narrower at each pin channel
     - 124 (at the region's new east edge)
     - -110.2 ps, total -20,885 ps
   * - region released after global placement
     - 86
     - -24.9 ps, total -338 ps
   * - input logic in the region, released after global placement
     - 29
     - -26.5 ps, total -4,363 ps
   * - input logic in the region, held until its cells are legal (final)
     - 65 (M3 34, below the arbiter at y 40 to 60 um)
     - -33.1 ps, total -2,914 ps

The input logic joins the region as the cells whose every load lies in it,
up to 12 levels ahead of its registers (6,240 cells). Released after global
placement, the region let legalization push 60 of the arbiter's registers
up to 7.9 um into the pin channels, and 93 stood there at the end, which
the project's floorplan check fails (arbiter registers between pairs 3 and
4). Held through detailed placement and released before the clock tree
(commit ``fe78d49``), the region keeps them in place through detailed
placement; the clock tree's legalization then moved two registers and the
ECO two more by a site, so that 4 of 3,404 end 0.01 um past its east edge
(479.024 um), which the floorplan check still fails (below). Held for good,
with no release, global route left 240 edges over capacity, and that trial
was stopped at global route.

The top
-------

The final build (commit ``fe78d49``, the same synthesis and engine):

.. list-table::
   :header-rows: 1

   * - stage
     - first build (flow of ``7cad85d``)
     - run 28
   * - global route, edges over capacity after repair
     - 96
     - 65
   * - global route, setup at SS
     - -97.1 ps
     - -33.1 ps
   * - final stage, setup at SS and hold
     - not run here; -57.8 ps and -12.9 ps at FF in run 27
     - -24.4 ps and -18.0 ps
   * - detailed route
     - not run here; 0 violations in run 27
     - 0 violations
   * - ECO stage
     - not run here; -50.2 ps and 63 router violations in run 27's CI trial
     - +2.6 ps of setup at SS, +3.1 ps of hold, 0 router violations
       (two rounds on sign-off's extraction: +2.1 ps and +2.5 ps)

The stages took 39 min from the floorplan to the ECO's end (ECO 1,310 s,
clock tree 411 s, detailed route 155 s), and the GDS about 3 min more.
The picture is ``runs/dbf_cluster_routed_r28.png``.

The flow gate (``make gate-cluster``)::

  PASS slack: worst setup/func/ss 2.6, setup/func/ff 72.3, hold/func/ss 3.1, hold/func/ff 3.5, setup/shift/ss 472.6, ...
  PASS routing: 121482 signal nets have wires
  PASS drc: 0 violations in build/dbf_cluster/reports/eco_route_drc.rpt
  gate of dbf_cluster: passed

The project's checks (``make -k checks``) on this build:

- gate level: scan shift on both netlists (8 chains each, no wrong bit),
  no unknown control output after reset, and BIST through the TAP, done
  at the 13th poll, 7,544 ``clk`` cycles after ``trst_n``, with no fail
  flag;
- physical: hold buffers 3.28% of the cluster's cell area; flat skew 83.2
  ps at SS and 61.8 ps at FF; flat hold +7.3 ps at SS and +6.0 ps at FF,
  flat setup +68.2 ps at FF, and at SS the engines' internal miss of -14.7
  ps, now printed as pending under ``flat_slack_dbf_cluster``;
- floorplan on the routed top: **fails** on 4 of 3,404 arbiter registers
  whose right edge ends 0.01 um past the region's east edge, in the pin
  channel of SRAM 8 (``issue_wdata[436]``, ``[440]``, ``[444]`` and
  ``write_select[63]``). Every other item passes.

So ``make signoff`` ends with ``project checks`` among its failures on this
build, for that miss alone.

Engine sign-off
---------------

``signoff run signoff/dbf_engine.toml --record -j 7`` on commit ``5807a8b``
on the engine of this build, took 101 min. Commit ``fe78d49`` changes the
detailed placement script, which the engine's flow reads too: the engine's
stages ran again on it and wrote the same DEF, and the engine's final DEF,
GDS, netlist, parasitics and views are byte for byte those that the run
read::

  SIGNOFF PASS dbf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +13.1 ps at SS, hold +20.2, +13.9 and +8.6 ps at SS, TT and FF, power
69.39 mW, IR drop 0.548% on VDD and 0.530% on VSS, coverage 99.51% of lines
and 99.45% of branches, mutants 28 of 30 (two more proved equivalent) and
19 of 20. The record wrote its 19 figures to ``runs/signoff.csv``; only the
BIST window of the bench moved, to 45,261.0 to 45,669.2 ns from 44,980.8 to
45,388.9 ns, since the TAP repair of run 27 (whose engine sign-off compared
it within the record's 2%).

The engine's power and IR under the BIST load (``make ir-engine-bist``)
were started and stopped to free memory for the top's run, and were not
run on this build.

Top routing check
-----------------

Sign-off's routing check ran alone (``--only routing``, its own output
folder, ``-j 2``) and took 5,300 s::

  PASS  routing      6 of 6 items passed, 5300 s
  figures: wire_length_um=2.1266e+06

0 rule violations, 0 shorts and 0 opens of 121,503 signal nets, no net
above M7. The check runs the router's checker over strips of the die at
two grid steps, each in 11 strips; the logs of the passes hold 377 and 189
markers, none of them at the place and rule of a marker of the other pass
(298 and 159 distinct, compared at 0.01 um), and the check reported
none. The wire length is 1.6% under
run 26's recorded 2,160,307 um, inside the record's 2%.

Top sign-off, the other checks
------------------------------

``signoff run signoff/dbf_cluster.toml --only`` (every check but routing)
``--record -j 6``, on commit ``fe78d49`` with the engine's report of this
build. A first start at ``-j 12``, beside the routing run and the engine's
power run, was ended by the kernel's out-of-memory killer (its own process,
10.6 GB) after its first nine checks; the second start ran with nothing
else heavy beside it. Its checks as they ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - at (s)
   * - size, structure, design, placement, grid, crossings
     - pass
     - 81 to 2,402
   * - equiv, rtl (the routed netlist against the synthesized one and the RTL)
     - pass
     - 1,917 and 2,540
   * - bench, coverage
     - pass
     - 2,770 and 3,749
   * - macros, power
     - pass
     - 4,705 and 4,743
   * - parasitics, electrical (31 items), slack (96 items), corners
     - pass
     - 5,201 to 5,220
   * - gatesim, lvs, ir
     - pass
     - 5,486, 5,647 and 6,147

Sign-off's worst slack (``timing/MODE/CORNER/sta.tsv``), ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture, bist, jtag
     - +1.5
     - +51.0
     - +71.3
     - +1.6
     - +1.3
     - +4.5
   * - shift
     - +472.6
     - +548.4
     - +586.1
     - +1.6
     - +1.3
     - +4.5

Static IR drop at the filtering load: 1.35% on VDD and 1.36% on VSS
(``ir/VDD.log``, ``ir/VSS.log``; limit 1.6%).

The run was stopped at the end of this session, after about 6,900 s, before
its DRC, mutants, clocks, SDC, constrained, exceptions, levels, goals and
record checks had ended. So sign-off gave no verdict on this top, and the
record was not renewed: ``runs/signoff.csv`` holds run 26's figures for the
top and this run's for the engine.

Open
----

- The top's whole sign-off on this build, or the checks above that did
  not end, with ``--record``.
- The floorplan check's 4 registers, 0.01 um past the region's edge.
- Power and IR under the BIST load at both levels (``make ir-cluster-bist``).
- CI on the new step 15 (the top through its ECO stage) was not tried on
  this machine before landing; each of its steps was run here on the same
  files, and ``make equiv-cluster`` proved the routed top equal to the RTL
  (EQUIVALENT).
