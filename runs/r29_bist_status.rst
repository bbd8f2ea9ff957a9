Run 29: BIST_STATUS at the end of a run, and the sign-off of a top from synthesis
==================================================================================

Run 29 takes the BIST status repair of commit ``cf79473`` through both
levels. At the end of a run the ``clk`` side's ``running`` fell one cycle
before ``done`` rose, and a ``tck`` edge in that cycle made ``BIST_STATUS``
read neither ``running`` nor ``done`` for one ``tck`` cycle. ``running`` now
holds until the cycle after ``done`` is set (Dillon-DBF interface, TAP).
The top is laid out once from synthesis, as a clean checkout builds it,
with its arbiter region 0.5 um inside the SRAM pin channels (commit
``6924424``), and both levels go through the steps of ``make signoff``.

The engine's netlist and layout are run 28's: its RTL files did not change,
its build was copied from run 28's folder, and its final DEF is byte for
byte run 28's (the GDS was streamed again from it). Its bench is the cluster
bench, which holds the BIST control, so the engine was signed off again.

Bench
-----

The new unit bench ``tb_top_bist_status`` wires the BIST control to the TAP
and reads one ``BIST_STATUS`` capture per run, 2,570 to 2,740 ``clk``
cycles after the start's Update-DR (Dillon-DBF verification notes,
BIST_STATUS at the end of a run):

.. list-table::
   :header-rows: 1

   * - RTL
     - captures
     - neither ``running`` nor ``done``
     - ``clk`` cycles with neither, after ``running`` rose
   * - ``a77fe89``
     - 424 (112 ``done``, 310 ``running``)
     - 2, both 2,633 cycles after the Update-DR (macros 66 and 77)
     - 424, one in every run
   * - ``cf79473``
     - 424 (112 ``done``, 312 ``running``)
     - 0
     - 0

With both clocks free running, the end of a run keeps its place in the
``tck`` period to within one ``clk`` cycle, so the 54 captures at nine start
phases alone never catch it on ``a77fe89``. The series with ``tck`` stopped
low early in the run, for 64 lengths across a ``tck`` period, do. The
bench runs in about 25 s. The BIST control's unit bench now requires
``running`` to be 0 one cycle after ``done`` rises instead of in the first
cycle, and every unit bench and its spoiled expectation pass.

The top
-------

Synthesis, then every stage at 8 threads, from the flow of commit
``6924424`` with the engine of run 28:

.. list-table::
   :header-rows: 1

   * - stage
     - run 28
     - run 29
   * - synthesis: cells, registers, setup at SS
     - 57,083, 19,122, -192.4 ps
     - 57,098, 19,122, -236.9 ps
   * - global route, edges over capacity after repair
     - 65
     - 129
   * - global route, setup at SS
     - -33.1 ps (total -2,914 ps)
     - -24.6 ps (total -14,842 ps)
   * - final stage, setup at SS and hold
     - -24.4 ps and -18.0 ps
     - -41.5 ps (slice 3's pixel inputs) and -16.9 ps
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO stage
     - +2.6 ps of setup at SS, +3.1 ps of hold, 0 router violations
     - +1.5 ps of setup at SS, +0.3 ps of hold (+2.0 ps at FF), 0 router
       violations
   * - cell area (flow), hold buffers
     - 18,220.3 um2, 4.25%
     - 16,977.3 um2, 3.97%

The stages took 39.5 min from the floorplan to the ECO's end (ECO 1,204 s,
clock tree 403 s, detailed route 168 s), and ``make gate-cluster`` passes.
The picture is ``runs/dbf_cluster_routed_r29.png``.

The arbiter's registers
-----------------------

Every one of the 3,404 arbiter registers that the floorplan check holds
between SRAM pairs 3 and 4 lies inside after detailed placement. The
clock tree stage, after the region is released, resized 16 of them in its
repair and moved 41 out of the span in its legalization, 12 to the west
by up to 3.2 um and 29 to the east by up to 4.4 um (as much as 13.8 um
in all from their placed spot). The ECO moved none. The 0.5 um inset was
meant for run 28's moves of a site or two and does not cover these, so the
floorplan check's item stays a miss, now in the pending list as
``arbiter_registers_dbf_cluster``::

  PENDING arbiter registers between pairs 3 and 4: 41 of 3404 outside x 411.5 to 479.0 um; listed as arbiter_registers_dbf_cluster

Engine sign-off
---------------

``signoff run signoff/dbf_engine.toml --record -j 6`` on the tree of
commit ``cf79473`` (its RTL and bench), with run 28's engine, took
6,891 s::

  SIGNOFF PASS dbf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 28's: setup +13.1 ps at SS, hold +20.2, +13.9 and
+8.6 ps at SS, TT and FF, power 69.39 mW, IR drop 0.548% on VDD and 0.530%
on VSS, coverage 99.51% of lines and 99.45% of branches, mutants 28 of 30
(two more proved equivalent) and 19 of 20. The record wrote its 19 figures,
and ``runs/signoff.csv`` did not change.

``make ir-engine-bist`` (power, IR and LVS under the BIST load, 5,217 s)::

  PASS  power        3 of 3 items passed, 4859 s
  PASS  ir           2 of 2 items passed, 5217 s
  figures: power_mw=44.57

IR drop 0.662% on VDD and 0.700% on VSS (limit 0.8%). So the engine is
signed off at both loads on the layout that a clean checkout builds.

Top sign-off
------------

``signoff run signoff/dbf_cluster.toml --record -j 10`` on commit
``d2d66bc``, with the engine's report above, took 11,699 s, the routing
check ending last::

  OPEN  mutants      1 of 2 items passed, 5566 s
  PASS  drc          3 of 3 items passed, 8370 s
  PASS  routing      6 of 6 items passed, 11699 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN dbf_cluster (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the mutants passes, among them electrical (31 items, worst
slew 0.226 ns at SS against 0.32), slack (96 items), DRC (534 windows of
the deck), LVS, routing (0 rule violations, 0 shorts and 0 opens of
117,746 nets, wire length 2,075,560 um), the bench (17 items), coverage
(99.71% of lines, 99.58% of branches), the gate-level runs, crossings,
clocks, SDC, constrained, exceptions and levels, which reads the engine's
PASS. Power at the filtering load is 381.9 mW, and IR drop 1.33% on VDD
and 1.37% on VSS (limit 1.6%). The record wrote its 20 figures to
``runs/signoff.csv``; ``excepted_endpoints`` is now 2,492, which the
record of run 26 held at 2,484.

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
     - +3.3
     - +53.4
     - +77.1
     - +6.8
     - +4.1
     - +3.9
   * - shift
     - +498.4
     - +561.0
     - +592.6
     - +6.8
     - +4.1
     - +3.9

The mutants check leaves the five survivors of run 26 among its 30
mutations (25 caught against a bar of 26), and 16 of 20 in control pass
the bar of 14. Its pending row starts with
``tool:`` and was tried again here, as the sign-off command's notes on
closing ask of such rows; the command's note is unchanged (survivors were
not tried for differences that no output uses, the design being too
large).

Under the BIST load, the steps of ``make ir-cluster-bist`` (the engine's
run above, the digest check of the engine's GDS in its report, then the
top's power and IR with that report, ``-j 2``, 4,449 s)::

  PASS  power        5 of 5 items passed, 2455 s
  PASS  ir           2 of 2 items passed, 4449 s
  figures: power_mw=257.97

IR drop 0.897% on VDD and 1.027% on VSS (limit 1.6%).

The project's checks
--------------------

``make -k checks GATE_STAGE=11_eco CLUSTER_GATE_STAGE=11_eco`` on this
build passes:

- gate level: scan shift on both netlists, no unknown control output after
  reset, and BIST through the TAP, done at the 13th poll, 4,986 ``clk``
  cycles after ``trst_n``, with no fail flag;
- physical: hold buffers 3.97% of the top's cell area and 3.18% of the
  cluster's; flat skew 77.6 ps at SS and 51.2 ps at FF; flat setup +76.2
  ps and hold +3.0 ps at FF. At SS, flat setup misses by 14.7 ps inside
  each engine as in runs 25 and 28, and flat hold by 1.3 ps at
  ``gen_pixel[0].u_slice.out_data[253]``, a pixel input of slice 0, whose
  hold the top's sign-off passes. Both are printed as pending under
  ``flat_slack_dbf_cluster``. The hold miss is new on this build and was
  not traced further;
- floorplan on the routed top: the arbiter registers' miss above, printed
  as pending; every other item passes. ``make check-routed-cluster-unlisted``
  fails it with an empty pending list, as it must.

So every step of ``make signoff`` gave its result on this build, one by one
and not as one ``make signoff`` command: the engine's whole sign-off ran
beside the top's layout, and the BIST load and the project's checks beside
the top's whole sign-off, to fit the session.

Open
----

- The cluster's mutation score, 25 of 30 against 26, in its ``tool:`` row.
- The flat timing's two misses at SS, in ``flat_slack_dbf_cluster``.
- The arbiter registers that the clock tree stage moves into the pin
  channels, in ``arbiter_registers_dbf_cluster``. Holding them in their
  span through that stage's legalization was not tried in this run.
