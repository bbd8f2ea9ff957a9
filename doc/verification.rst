=========================
Dillon-DBF project checks
=========================

Sign-off judges the benches, equivalence, timing, the layout and the power
grid at each level. The checks here cover what it does not: scan shift
through the stitched chains, unknown control outputs after reset, the
TAP-driven BIST on the gate netlist, and the physical targets that the plan
gives to a project script. Each one reads the layout of a level as the flow
left it, so that it runs on the placed databases now and on the final ones
later, and each has a negative run that must fail. The last three sections
cover the cluster testbench itself: its runs, its line and branch coverage,
and the mutants that it does not catch.

A check passes only on a line that says so. A missing file, tool or report
line, a crash or a time-out fails it, and a script that cannot read its input
exits 2.

Netlists
--------

Every check reads a level at the latest flow stage whose database exists
(``6_detail_place`` today), unless ``GATE_STAGE`` names another. The
gate-level checks write the netlist of each level from that database with the
router's ``write_verilog``, afresh on every run, into
``build/LEVEL/gate/netlist.v``. The cluster netlist holds ``dbf_engine`` as a
block, and the engine's netlist is read beside it, so that all four copies
are simulated at gate level. The macros run on their models in
``rtl/macros``.

The simulator runs four-state from X with the kit's cell models and without
their specify blocks. The models stand in a run-time copy
(``build/gate/asap7_cells.v``) in all three Vt flavours, with 10 ps on every
register and latch output. A flop behind a deeper clock branch then samples
the value from before the edge, whatever order the simulator takes the edge's
events in.

Scan shift
----------

``make check-scan-engine`` and ``make check-scan-cluster``.

We first trace every chain of ``build/LEVEL/scan_chains.json`` against the
netlist (``checks/scan_plan.py``). Each cell must exist and be of its stated
kind: a flop is an SDFH, which shifts out of QN and inverts, a lockup latch a
DLL and a chain end an AND gate, neither of which inverts. At the cluster each
partition segment takes the engine's chain of that number, whose length must
match the engine's own chain file. The trace gives each chain's length and
polarity.

The bench then holds ``scan_en`` and ``test_mode`` at 1 and shifts at
100 MHz. Bit c entered at ``scan_in[k]`` must leave ``scan_out[k]`` after
exactly as many clocks as the chain has flops, inverted once per flop. Every
chain is loaded and unloaded whole, with the longest chain plus 64 bits
compared on each, so every cell passes both values many times and an X
anywhere on a chain fails. ``clk`` and ``hclk`` are one clock in shift, so
the lockup latch between the two head groups sees a single edge.

The negative runs (``check-scan-engine-broken``, ``check-scan-cluster-broken``)
take a copy of the netlist in which the middle flop of chain 3 (the last top
segment at the cluster) takes its scan input from the net before its
predecessor. That chain is then one flop short, and it must be the only chain
that fails.

Unknown control outputs after reset
-----------------------------------

``make check-xprop``.

A short four-state run of the cluster netlist starts with every register and
memory at X and every reset asserted for 40 ``clk`` cycles. It releases
``hresetn``, then ``rst_n``, then ``trst_n``, and later asserts and releases
each reset alone. AHB-Lite reads and writes and TAP scans of IDCODE and
BIST_STATUS run between the releases. From the first release of a domain's
reset, these must never be X:

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - every ``hclk`` cycle after ``hresetn``
   * - ``pix<e>_ready``, ``wb<e>_valid``
     - every ``clk`` cycle after ``rst_n``
   * - each engine's ``pix_ready``, ``wb_valid``, ``ar_wr_valid``,
       ``ar_rd_valid``, ``ar_rsp_ready``, ``sts_*``, ``bist_fail``
     - every ``clk`` cycle after ``rst_n``, at the engine's pins
   * - ``tdo``
     - every shifted bit after ``trst_n``
   * - ``scan_out`` (must read 0 while ``scan_en`` is 0)
     - every ``clk`` cycle from the start

``check-xprop-inject`` drives X onto ``hsel`` and ``htrans`` for one ``hclk``
cycle after all resets are released, and one of the AHB-Lite outputs
(``hreadyout``, ``hresp`` or ``hrdata``) must then be reported unknown. Which
one shows the X depends on how synthesis shares the decode logic: on the run 2
netlists it was ``hreadyout``, and on the layout of commit ``f61f2d2`` it was
``hrdata``.

TAP-driven BIST
---------------

``make check-bist-gate``.

With the cluster out of reset, the bench releases ``trst_n``, reads IDCODE
after Test-Logic-Reset, writes BIST_CTRL with ``start`` set, and polls
BIST_STATUS until ``done``. The final BIST_STATUS must read ``done`` 1,
``running`` 0 and all 80 fail flags 0, with IDCODE 0x1DBF0001, within 50,000
``clk`` cycles from the release of ``trst_n`` to the last status bit. Only the
TAP pins drive the run.

``check-bist-gate-inject`` starts the run with ``inject`` set on macro 37, and
the check must report that macro's fail flag. ``BIST_ARGS=+cycle_limit=N``
lowers the cycle limit, which 5,000 crosses.

Physical targets
----------------

``make check-physical`` (``check-physical-engine``,
``check-physical-cluster``). The router's timer writes the clock arrival at
every rising-edge flop of a level (``checks/clock_arrivals.tcl``), and
``checks/physical.py`` holds the layout and the reports to these limits:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - read from
   * - clock tree present
     - no clock net drives more than 64 pins
     - the arrival report
   * - ``clk`` skew within an engine
     - 60 ps, latest minus earliest arrival
     - the engine's arrival report on its routed parasitics, and each
       engine instance in flat timing; a level without routed parasitics
       fails
   * - ``clk`` skew across the cluster
     - 120 ps, over the flops of the top and all four engines
     - flat timing
   * - engine utilization
     - 57% to 61% (58% planned), as the floorplan check holds it
     - the placed engine's DEF (``6_detail_place``), before the clock
       tree; the figure of the last stage is printed beside it
   * - hold buffers
     - under 7% of standard cell area (taps, fill and decaps left out) at
       each level, and over the top and four engines together
     - the DEFs, instances named ``hold*``
   * - flat timing
     - no negative setup or hold slack at SS and FF, and every driver
       annotated
     - flat timing

Skew and hold buffers need the clock tree, so both fail on a layout without
one. A hold-buffer count of zero proves nothing before the hold repair has
run. The limits apply to ``clk``. The skew of ``hclk`` and ``tck`` is printed
only. Each clock's flops are measured by the edge that clocks them, so the
TAP's rising-edge and falling-edge flops of ``tck`` are reported apart
(``check-physical-engine-unrouted`` shows the skew check failing on a layout
without routed parasitics).

Flat timing (``checks/flat_timing.tcl``) reads both netlists, links
``dbf_cluster`` with its hierarchy, reads the top's parasitics and the engine's
into each of ``u_engine0`` to ``u_engine3`` with ``read_spef -path``, and
times the func mode with propagated clocks, one session for each corner. The
engine's register files keep the engine's own 10% derate there. It waits for
the routed parasitics of both levels (``ENGINE_SPEF`` and ``CLUSTER_SPEF``,
``build/LEVEL/final.spef`` by default), and fails while either is missing.
The engines are found as the instances of ``dbf_engine``, since the buffers
of their clock pin chains share the start of their names. The parasitics
are read before the SDC, with the tree taken as built, so that the port
budgets count from the register nearest the mean of the routed clock, as
sign-off's do; the flat mean counts the engines' registers too. A driver
whose net has no load (an adder's unused carry) has no wire and is listed
apart; every other driver without parasitics fails the check. With 50 of the engine's
nets cut from its SPEF, the check read 200 drivers without parasitics and
failed; with an engine SPEF cut short, the session stopped and no report was
written, which fails too.

``check-physical-engine-limits`` sets the engine's skew limit to 20 ps, the
hold-buffer limit to 1% and the utilization target to 50%, and each of the
three must then fail.

A flat slack miss that ``signoff/pending`` lists as ``flat_slack_dbf_cluster``
is printed as ``PENDING`` and not counted, and a listed row under which
nothing misses is a miss of its own. ``check-physical-cluster-unlisted``
reads the same flat reports with an empty pending list, and the flat setup
miss must then fail. The stale-row miss was seen to fail once, by hand,
with the fast corner's flat report alone, which meets setup.

The floorplan check on the routed layouts (``make check-routed``,
``flow/check_floorplan.py``) reads the same pending list. Its item for the
arbiter registers between SRAM pairs 3 and 4 is printed as ``PENDING``
while ``signoff/pending`` lists ``arbiter_registers_dbf_cluster``, and
fails as a stale row once nothing misses under it.
``check-routed-cluster-unlisted`` reads the routed top with an empty list,
and the item must then fail. The stale row was seen to fail once, by hand,
on run 29's placed top (``6_detail_place``), where every register is inside.

Equivalence
-----------

``make equiv-engine`` and ``make equiv-cluster`` prove each level's last
netlist (``final.v`` once the level is routed, else the synthesized one)
equal to its RTL, with ``scan_en`` held at 0 and the engines boxed at the
top. Two differences come from scan stitching, and the netlist copy is
edited for them before the proof:

- ``scan_out``, which the RTL ties low and the chains drive, is taken off
  both sides (``checks/remove_ports.py``);
- at the top, the engines' ``scan_in`` pins, which the RTL ties low and the
  top's chains drive, are tied low again (``checks/tie_pins.py``). An engine
  reads them only while ``scan_en`` is 1.

``tie_pins.py`` fails when a pattern matches no connected pin, or a pin has
other than one connection; it was run by hand with ``u_engine*/scan_in``,
which also matches the engines' clock buffers and failed, and with a pin name
that does not exist, which failed. With the tie, the job proved the routed top
of run 10 equal to its RTL; before it, the job stopped at
``u_engine1.scan_in[5]``.

The top of the TAP's functional ECO (run 27) is the proof's main guard on
that edit, since the edit is written by the project's own script: the job
proved the patched netlist of run 27 (``final.v`` of stage ``12_tap_eco``)
equal to the RTL of commit ``8129193``. On the same netlist, ``make
check-bist-gate`` read ``done`` on the 13th poll, 7,544 ``clk`` cycles after
the release of ``trst_n``, with no fail flag; ``check-bist-gate-inject``
reported macro 37; ``check-xprop`` passed; and ``check-scan-cluster``
shifted all eight chains with no wrong bit. Earlier versions of the edit
were set aside (Dillon-DBF run 27 record): one that copied the clock gates
as well, for its ``tck`` hold, before its proof had ended; and two that the
job proved equal but that failed sign-off's parasitics or electrical
checks.

Flow gate
---------

CI ends the flow of each level with ``make gate-engine`` and
``make gate-cluster``. The gate reads the latest stage whose database exists
(``GATE_STAGE`` can name another), so in CI it judges the ECO stage of both
levels, which CI builds through routing and GDS. On the routed cluster of
run 10 it first failed its sdc and constrained checks, on the timer's notice
about the engines' held pins and on the inputs that nothing reads, which it
now sets apart (below). One router session runs for each mode of the level with that
mode's SDC (``flow/gate.tcl``), the first session also judges the layout
(``flow/gate_layout.tcl``), and ``flow/gate.py`` reads their reports.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - ``sdc/MODE``
     - any warning or error while the mode's SDC is read, such as a port,
       pin or cell that matches nothing
   * - ``constrained/MODE``
     - an endpoint that ``check_setup -unconstrained_endpoints`` lists and
       that has no finite setup slack
   * - ``slack``
     - negative setup or hold slack in any mode at SS or FF
   * - ``placement``
     - a fault of ``check_placement``
   * - ``macros``
     - a block that is not fixed, is rotated, lies off the manufacturing
       grid or outside the core, or overlaps another block
   * - ``supply``
     - a supply pin of any instance that is not on a supply net of its own
       kind, or a supply grid that ``check_power_grid`` finds apart
   * - ``routing``
     - a signal net of two or more pins without wires (routed levels)
   * - ``drc``
     - a violation in the router's report of its last detailed route,
       ``route_drc.rpt``, or ``eco_route_drc.rpt`` after the ECO (routed
       levels)

A DRC or slack miss passes only while ``signoff/pending`` holds the row
``flow_drc_LEVEL`` or ``flow_slack_LEVEL``, and the gate prints it as
pending. These rows are the project's own and apart from sign-off's
``LEVEL:drc`` and ``LEVEL:slack``, because the gate times the router's
extraction, which can differ from sign-off's by a few picoseconds. A
missing or unreadable pending list, report or mode, an unknown report line or
a session that did not finish fails the gate. Routing and DRC are printed as
not run on a level that is not routed yet.

A routed level is timed on its extraction, written and read back as SPEF,
because the timer does not see an extraction otherwise. A placed level is
timed on placement estimates, and clocks are propagated from the clock tree
on. The timer lists an endpoint that only a ``set_max_delay`` bounds as
unconstrained (the first stage of the ``rst_n`` synchronizer), so such an
endpoint counts as timed and is named in the output. It also lists an
input port that no pin reads; the gate marks each such port, counts it as no
endpoint and names it in the output (the AHB-Lite bits that the slave
ignores). A timer notice that case analysis holds pins of a partition, whose
timing view has no conditional arcs (STA-3793), is printed as a note and does
not fail the ``sdc`` check: the partition's own sign-off times each mode
inside it. Opens inside a net's
wires are not traced here, but extraction refuses a layout with open pins,
which then fails that mode's timing.

``make gate-negative`` copies the engine's database with one macro unplaced,
one power pin taken off its net, the M2 to M3 vias of ``VDD`` removed and one
net without wires, and reads the good database with an SDC naming a missing
port and one with a 100 ps clock and no port delays, against a pending list
without the engine's rows and a router report with one violation
(``tests/cases/gate``). Each fault must fail its own check. A missing pending
list, a report cut short and an unknown line in the DRC report must stop the
judge as unreadable.

We ran the gate on the engine built through its ECO stage and the cluster
built through detailed placement from commit ``a5a9fe5``, with four threads.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - run time
   * - ``dbf_engine`` at ``11_eco``
     - passes, with slack pending: setup -18.9 ps at SS in func and bist and
       -33.0 ps in capture, hold -9.4 ps at FF in every mode. 73,234 nets
       routed, no router violation, 283,248 supply pins, 16 macros
     - 63 s
   * - ``dbf_cluster`` at ``6_detail_place``
     - passes, with slack pending: setup -187.4 ps at SS in bist and jtag,
       from ``trst_n`` to the TAP flops against its 2 ns bound. 16 SRAMs and
       four engines legal, 222,248 supply pins
     - 28 s
   * - negative run
     - every fault caught
     - 50 s

Power and IR loads
------------------

Sign-off's power and ir checks take one load a run, and the requirement
holds the worse of two. The variable ``load`` selects
``signoff/load_filter.toml`` or ``signoff/load_bist.toml``, which name the
bench run and the window over which its activity is averaged.

.. list-table::
   :header-rows: 1

   * - load
     - bench run
     - window
   * - ``filter`` (the default)
     - ``test=workload``, strong filtering on every edge at full rate
     - ``window_from_ns`` to ``window_to_ns``, MBs one third to two thirds
       of the slowest port
   * - ``bist``
     - ``test=bist``, all 80 macros under March C-
     - ``bist_from_ns`` to ``bist_to_ns``, 600 ``clk`` cycles from 16
       cycles after the Update-DR that starts the clean run

``make ir-engine-filter``, ``ir-engine-bist``, ``ir-cluster-filter`` and
``ir-cluster-bist`` run ``signoff run signoff/LEVEL.toml -D load=LOAD --only
power,ir`` into ``build/signoff/ir_LEVEL_LOAD``. The cluster's runs are meant
to count each engine copy with the engine's run of the same load
(``engine_report``), but on run 14 they counted the engines at 0 mW (94.3 mW
for the whole top), so the top's BIST figure of run 13 (1.10% and 1.27%)
left the engines out. Run 14 measured both loads with each engine at its
own run's power set in a scratch copy of the configuration (1.06% and 1.18%
under BIST). The targets are not fixed yet. A whole sign-off run takes the
filtering load only.

Both memories are timed and measured by copies of the kit's Liberty that
carry no power. ``make macro-views`` writes them into ``build/macro_views``
with ``flow/macro_views.py``, which removes every ``internal_power`` and
``leakage_power`` group and the cell leakage, and the ``[[macro]]`` entries of
both levels name these copies. Each macro then counts its ``power.macro_mw``
alone, 1.2 mW for a register file and 2.5 mW for an SRAM. The kit's views would
add 1.345 pJ on every edge of each clock pin whether the macro is accessed or
not (7.9 mW per register file and 4.0 mW per SRAM at 1.47 GHz) and 0.13 mW of
leakage. The timer still charges the switching of the nets that a macro
drives to the macro.

The script compares each copy with the kit's file and fails unless every
timing arc is equal, no power is left and nothing else differs. The register
file has 13 arcs and the SRAM 9. ``make macro-views-negative``, which CI runs,
must see it fail on a copy with one read delay changed and on the kit's own
file.

The drop is linear in the load current, so both loads are held to the same
limits and the worse load is the one with the larger drop on a rail. A level
meets its target only when both runs pass on both rails, and the figure we
record for a rail is the larger of the two. The locked limits of 0.8% in the
engine and 1.6% at the top already hold the 1.25 margin, since together they
are 2.4% = 3% / 1.25. No further factor is applied. Sign-off would not take
one either, because it refuses a second value for a locked key
(``limits.ir_drop_pct is already set, to another value, by an included
file``).

The cluster is fed at its bumps. ``make bumps`` writes
``signoff/dbf_cluster_bumps.toml`` with ``flow/bump_sources.py``, from the
grid settings in ``flow/settings_dbf_cluster.tcl`` and the die of the
floorplan, and then checks that every point lies on an M9 strap of its own
net in the placed grid. On the grid of commit ``a5a9fe5`` the check fails,
because each bump bundle has only 3 of its 6 straps on M8 and M9.

Results on the placed layouts
-----------------------------

Run on the placed databases of commit ``97f3a17`` (no clock tree), with four
build threads.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run time
     - negative run
   * - scan shift, ``dbf_engine``
     - pass: 8 chains of 1,670 to 1,671 flops, 1,735 bits each
     - 8 s
     - fails on chain 3 alone (869 of 1,735 bits wrong)
   * - scan shift, ``dbf_cluster``
     - pass: 8 chains of 8,710 to 8,711 flops, 8,775 bits each
     - 90 s
     - fails on chain 3 alone
   * - unknown control outputs
     - pass
     - 25 s
     - fails (154 unknown samples)
   * - TAP-driven BIST
     - pass: 7,338 ``clk`` cycles, no fail flag
     - 25 s
     - fails (macro 37 reports a fail)
   * - physical, ``dbf_engine``
     - fails: no clock tree (the clock port drives 8,081 pins), so skew and
       hold buffers are not judged, and utilization 60.16% passes
     - 10 s
     - fails on all three limits
   * - physical, ``dbf_cluster``
     - fails: no clock tree at either level, no routed parasitics
     - 25 s
     - none of its own beyond the engine's

The checks were also run, outside make, on the engine of the same netlist
taken through clock tree synthesis (``7_clock_tree``). Scan shift of the
engine, and the unknown-output and BIST runs with that engine under the
placed top, passed. With placement parasitics the tree passed (widest clock net 51 pins), skew 33.4 ps over
13,364 flops passed, hold buffers 1.50% (1,949 buffers, 160.3 of
10,668.9 um2) passed, and utilization 62.68% failed against 61%. After global
routing (``8_global_route``) the figures were 33.4 ps, 2.53% (3,308 buffers)
and 63.42%. With the negative limits, skew, hold buffers and utilization all
failed.

Flat timing was run once with parasitics estimated from the placed layouts
of both levels, to test the script. It read the engine's parasitics into all
four instances and timed 69,602 ``clk`` flops in 23 s a corner, and failed, as
it must without a tree or routed parasitics (14,399 drivers without
parasitics). Its first results on routed layouts are those of run 11
(the run record, The project's checks).

Cluster testbench runs
----------------------

``tb/dbf_cluster_tb.sv`` drives the cluster at its ports. The pixel drivers
play the cases of ``tests/cases``, which ``model/gen_cases.py`` writes from
the reference model, in an order that keeps the delivery rules. The
writeback checker takes every pair exactly once, on the port that the
interface names, and compares it with the model's pixels. A run that plays
pictures ends by reading STATUS, PICTURES and MBS over AHB-Lite. A watchdog
fails a run that makes no transfer for 20,000 ``clk`` cycles. These are the
twelve runs of ``design.json``:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - a 48 x 16 MB picture with strong filtering on every edge at full rate.
       It prints ``mb_cycles``, the slowest port's cycles per MB over the
       middle third of its MBs, and fails above 48 / ``FILTER_UNITS`` + 8.
       It also gives the window of the filtering power load.
   * - ``r1``
     - the pixels and bS of review case R1, where sample (15,3) must read
       104, and a picture with the same step in the last column of every row
   * - ``tall``
     - a 6 x 34 MB picture, taller than the sixteen row slots, with a
       periodic writeback ready pattern
   * - ``pictures``
     - two pictures of different sizes back to back, the second at QP near 0,
       with pauses before headers, and STATUS.pic_id once a port has taken
       a third beat of the second picture
   * - ``edges``
     - 16 pictures from 5 x 1 to 3 x 16 MBs, whose last rows fall in row
       slots 0 to 13, with input gaps and writeback stalls
   * - ``slice``
     - three slices with their own filter offsets, one that does not filter
       across its boundary and one with filtering off, and bS 0 inside MBs
   * - ``rst_core``
     - ``rst_n`` in mid-traffic, with no ready or valid during reset and the
       first header taken at the fourth edge after the release, then a
       reset that exactly one edge samples while the engines take held
       headers
   * - ``rst_ahb``
     - ``hresetn`` in mid-traffic, a write in the first ``hclk`` cycle after
       its release, and no more than the header and first pixel beat of one
       MB taken on each port while ``CTRL.enable`` is 0
   * - ``rst_tap``
     - TAP scans through Pause-IR and Pause-DR, ``trst_n`` in the middle of an
       IR shift during an injected BIST run, a BIST start that meets
       ``rst_n``, and BIST_STATUS read across ``rst_n``
       (``status_after_reset``). For that check, 36 runs inject a fail on
       macro 53, and each is followed by a capture from 0.5 ``tck`` cycles
       before to 3 after the reset reaches the ``clk`` domain, in steps of
       0.1 ``tck``. Every capture must read either ``done`` 1 with flag 53
       alone or ``done`` 0 with no flag. Before the reset arrives it must
       read ``done`` 1, and more than two ``tck`` cycles after it ``done``
       0. In ``design.json`` the run takes steps of 1.75 ``tck``
       (``+status_step_tck=1.75``, three captures), because each capture
       costs a BIST run and sign-off repeats the bench for gates and mutants.
       The ``status_at_run_end`` check then times the reset against the end
       of a run: it reaches the ``clk`` domain from 2,550 ``clk`` cycles
       after the start's Update-DR (before the earliest ``done``) to four
       ``tck`` cycles after the latest ``done`` (2,600), and a capture falls
       on a rising ``tck`` edge from 0.25 to 2 ``tck`` cycles after it, in
       steps of 0.25 ``tck`` (``+end_step_tck=0.25``, which ``make test``
       gives), one run each. A capture must read ``done`` 1 with flag 53
       alone, or ``done`` 0 with no flag; ``running`` and ``done`` may not
       both read 1; and the captures must include both ``done`` 1 and
       ``done`` 0. Without the plusarg, as in ``design.json``, the step is
       0.75 ``tck`` (captures 0.75 and 1.5 ``tck`` after the reset).
   * - ``ahb``
     - the register map and reset values, other transfer sizes, BUSY, hsel
       and hready low, and ``clk`` registers while ``rst_n`` is asserted
   * - ``bist``
     - BYPASS and unused codes, IDCODE, injected fails on nine macros and a
       clean run within 50,000 ``clk`` cycles with the window of the BIST
       load, then a picture in functional mode, presented from the end of
       that window so that port 0 holds two beats through the run, and one
       in capture mode, with ``wb<e>_data`` checked for 0 between the runs
   * - ``random``
     - two pictures in random delivery order, with gaps, stalls, long bursts
       of ready low and pauses

BIST_STATUS at the end of a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit bench ``tb/top_unit/tb_top_bist_status.sv`` (part of ``make
test``) wires the BIST control to the TAP as the cluster does, with one
collar for each engine and two for the above-row store, and reads
``BIST_STATUS`` across the end of a run. Each run is started through
``BIST_CTRL`` with an injected macro and read by one ``BIST_STATUS`` scan
whose Capture-DR falls 2,570 to 2,740 ``clk`` cycles after the Update-DR.
A capture that reads ``done`` 0 must read ``running`` 1 and no flag, and
one that reads ``done`` 1 must read ``running`` 0 with the injected
macro's flag alone. At ``clk``, ``running`` or ``done`` must be set in
every cycle once ``running`` has been set.

With both clocks free running, the end of a run keeps its place in the
``tck`` period to within one ``clk`` cycle, so a sweep of the start's
phase against ``clk`` alone never lands a ``tck`` edge in the last cycles
of a run. The bench therefore runs the series at 9 phases of the
Update-DR and again with ``tck`` stopped low in Run-Test/Idle for 64
lengths from 0 to 19.7 ns early in the run, which moves the end of the
run across the whole ``tck`` period (424 runs, about 25 s).

Capture mode
~~~~~~~~~~~~

The ``bist`` run ends with a reset of the ``clk`` domain while ``test_mode``
rises, with ``scan_en`` held low, and then plays the 6 x 34 MB picture
``tall`` with its rows folded. The bench copies rows 0 and 1 of every block
into rows 2 and 3, sets bS 0 on every horizontal edge and gives the four
segments of each vertical edge the bS of the first. Every pair must leave
exactly once on its own port, the counters must count the picture, and
every block must leave with rows 2 and 3 equal to rows 0 and 1, as the
interface gives for capture mode. The pixels are not compared with the
model, because in test mode every memory read returns write data through
the bypass.

``tb/bypass_check.sv`` binds a checker into each memory wrapper, which
compares the read data at every ``clk`` edge of that picture with what the
plan gives:

.. list-table::
   :header-rows: 1

   * - wrapper
     - instances
     - read data while ``test_mode`` is high
   * - ``sram_1r1w_64x64``
     - 64
     - the write data that the previous edge sampled, from the third edge
       with ``test_mode`` high, since the copy's clock gate takes
       ``test_mode`` through one register
   * - ``sram_1rw_256x128``
     - 16
     - the write data of the same cycle

A compare counts as moving when the write data changes at the next edge,
where a copy taken on the falling edge or not taken at all would differ.
Every wrapper must see at least one moving compare, and all 80 must have
been checked, or the run fails. The run prints the count: 479,360 compares
in Verilator and 479,600 in the simulator (``make test``, folded ``tall``
picture). The 4 x 4 MB picture ``small`` that the run played in capture
mode until then gave 88,080 and 88,320.

The binds are kept out of ``tb/dbf_cluster_tb.sv``, because sign-off runs
that file as the bench and fails one that reaches inside the design. With
the binds in it, ``signoff run --only design,bench,coverage`` on commit
``87da778`` failed ``design`` on ``bench/inside`` and passed the bench and
coverage. ``make test`` and ``make coverage`` compile both files
(``tb/bench.f``). Sign-off's own runs of the bench therefore judge only the
positions and the folded rows of the capture picture, and say so in the
line ``capture mode: no read bypass checker bound``.

We showed the checkers failing on scratch copies of the RTL and of the
checker file (not committed), one change each, with the ``bist`` run in
Verilator on commit ``9ac1549``:

.. list-table::
   :header-rows: 1

   * - scratch change
     - result
   * - the bypass clock gate of every bank wrapper on the inverted clock
     - fails, 1,414 errors, from the first compare in engine 0
   * - the same in engine 3, bank 5, low half alone (sign-off's mutant 29)
     - fails, 25 errors, all in that wrapper
   * - the bank wrappers' gate enable tied low, so the copy is never loaded
     - fails, 989 errors
   * - the store wrappers' bypass mux removed
     - fails, 234 errors, in the store wrappers
   * - none, but the store wrappers' bind left out of ``tb/bypass_check.sv``
     - fails, 64 bank and 0 store wrappers checked
   * - none (the committed RTL)
     - passes

With the gate of engine 3, bank 5, low half inverted alone, the 192 pairs of
the ``small`` capture picture left with the same pixels as from the committed
RTL, so no port showed the 25 wrong reads. The folded ``tall`` picture shows
that change at a port: in the mutated netlist of sign-off's mutants run, 12
pairs of engine 3 left with rows 2 and 3 unlike rows 0 and 1, and the
unchanged netlist passed. The pictures ``random`` and ``edges`` folded the
same way gave 2 and 0 such pairs, and ``small`` none.

Outputs between transfers
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check counts every output in every cycle, valid or not,
so the bench also checks the outputs that the interface defines between
transfers (the interface, Outputs between transfers), in every cycle of
every run:

- ``pix<e>_ready`` follows the port slice (Pixel port checks below);
- from the end of each BIST run until the scan that starts the next one or
  the engine's next header, ``wb<e>_data`` reads 0 while ``wb<e>_valid`` is
  low, on every port that took no beat during the run (a header waiting in
  its slice may be taken before the bench sees ``done``);
- ``hrdata`` reads 0 except in the last cycle of a read's data phase;
- ``tdo`` reads 0 outside Shift-IR and Shift-DR, as a TAP model in the bench
  follows ``tms``.

Each was seen to fail once on a scratch copy of the RTL (not committed), in
Verilator:

.. list-table::
   :header-rows: 1

   * - scratch change
     - run
     - result
   * - ``hrdata`` gives SCRATCH outside read data phases
     - ``ahb``
     - fails, ``hrdata ffffffff outside a read's last data cycle`` from clk
       cycle 116
   * - ``tdo`` driven 1 outside the shift states
     - ``rst_tap``
     - fails, ``tdo 1 outside Shift-IR and Shift-DR`` from clk cycle 44
   * - ``bist_data`` of engine 3 inverted (sign-off's mutant 10, mutated
       netlist)
     - ``bist``, ``rst_tap``
     - fails, ``wb3_data reads ffff...ffff after a BIST run, expected 0``

At other times a writeback port with no valid beat shows the block store's
read data, which the interface leaves undefined, so ``wb<e>_data`` and
``wb<e>_pos`` are not checked there.

Pixel port checks
~~~~~~~~~~~~~~~~~

Each pixel port enters a two-entry slice before its engine, so the bench
cannot see when the engine takes a beat. It checks what the interface gives
at the pins (the interface, Port slice), in every run:

.. list-table::
   :header-rows: 1

   * - check
     - rule at the pins
     - negative run
   * - ``ready_register``
     - ``pix<e>_ready`` reads the same just after each edge, before the
       drivers change ``pix<e>_valid``, and late in the cycle
     - ``edges``
   * - ``ready_fall``
     - ready falls only at an edge that takes a beat, outside reset
     - ``workload``
   * - ``reset_ready``
     - ready is low from the third edge that samples ``rst_n`` low, and
       high on every port from the third edge that samples it high; in
       ``rst_core`` the header presented after the first of these edges
       is taken at the fourth
     - ``rst_core``
   * - ``picture_hold``
     - a port takes at most two beats of a picture while more pairs of the
       previous picture are out than the writeback stages hold (eight)
     - ``pictures``
   * - ``enable_hold``
     - after ``CTRL.enable`` falls in ``rst_ahb``, a port takes at most the
       header and first pixel beat of one more MB, and 400 cycles later it
       is idle with ready high or presents that MB's second pixel beat
       with ready low
     - ``rst_ahb``
   * - ``bist_hold``
     - during the first 2,560 cycles of every BIST run, with
       ``CTRL.enable`` at 0, ready is high until the port has taken two
       beats and low after; port 0 of the ``bist`` run takes exactly two
     - ``bist``

That no beat is lost or taken twice shows in the writeback checker, since
every pair must leave once with the model's pixels. The slices leave the
``workload`` run at 25.80 cycles per MB on its slowest port (pix0), the
same as before them.

``make sim-rtl-negative`` (part of ``make test``) runs each check's
negative run with ``+break_expected=CHECK``, which moves that check's
expected value by one beat, one edge or one cycle, and passes only where
the bench then fails on that check. We also ran the bench on scratch copies
of the RTL (not committed), in Verilator:

.. list-table::
   :header-rows: 1

   * - scratch change
     - runs
     - result
   * - the RTL before the slices, where the engines drive ``pix<e>_ready``
     - ``edges``, ``rst_core``, ``bist``, ``workload``
     - fails, ``ready_fall: pix0_ready fell at an edge that took no beat``,
       ``reset_ready`` (ready falls and rises one edge later) and ``bist_hold``
       (ready low with the slice empty)
   * - the slice's ready ignores its fill (``in_ready = !rst``)
     - ``pictures``, ``rst_ahb``, ``bist``, ``random``
     - fails, ``picture_hold``, ``enable_hold`` and ``bist_hold``, and
       pairs of MB (0,0) differ
   * - the slice's ready ignores its reset (``in_ready = !skid_valid``)
     - ``rst_core``, ``ahb``
     - fails, ``reset_ready: pix_ready 1111 in reset``; ``rst_core`` then
       stops on an arbiter assertion
   * - the slice's ready also needs ``in_valid``
     - ``edges``, ``r1``
     - fails, ``ready_register: pix0_ready read 0 after the edge and 1 late
       in the cycle``
   * - ``cfg_enable`` of every engine tied to 1
     - ``rst_ahb``
     - fails, ``enable_hold: pix3 took beat 2 of an MB whose header came
       after CTRL.enable fell``

Bench coverage
--------------

``make coverage`` builds the cluster testbench and ``tb/bypass_check.sv`` in
Verilator with line and branch points, runs the twelve runs of
``design.json`` and merges them.
``tb/coverage/report.py`` then counts each module once, whatever its
parameters, and fails when lines or branches over all modules are under 90%.
The exclusions in ``tb/coverage/exclusions.toml`` each carry their reason,
and one that matches no point fails the report as well. They take out the
constant functions that build the scoreboard's and the output's tables at
elaboration, one package function that nothing calls, the arms of the
assertion helpers that are reached only when an assertion fails, and two
conditions on a localparam of each generated edge or pair.

``make coverage-negative`` repeats the report on the ``ahb`` run alone,
which must fail the bar, and on the merged runs with one added exclusion
that matches nothing, which must fail for that reason alone.

.. list-table::
   :header-rows: 1

   * - run, commit ``9ac1549``
     - lines
     - branches
     - time
   * - ``make coverage``
     - 1,710 of 1,710 (100.0%)
     - 696 of 696 (100.0%)
     - 219 s with the build, 4 jobs
   * - sign-off coverage (``--only coverage``), no exclusions
     - 1,708 of 1,713 (99.7%)
     - 696 of 698 (99.7%)
     - 264 s
   * - ``make coverage-negative``, the ``ahb`` run alone
     - 1,586 of 1,710 (92.7%)
     - 554 of 696 (79.6%), fails
     - under a minute with the merged runs

Sign-off's coverage of the bench of commit ``a5c01d7``, with the folded
capture picture and the checks between transfers, is the same: 1,708 of
1,713 lines and 696 of 698 branches (``build/signoff/coverage_1``, 130 s).
``make coverage`` was not repeated on it.

The five lines and two branches that sign-off finds unreached are the
assertion helpers of the scoreboard, which the project's exclusions name.
The bank wrappers' read bypass, which sign-off found unreached and the
project excluded on commit ``f61f2d2``, is now reached by the capture
picture, and its exclusion is gone.

Mutant survivors
----------------

Sign-off's mutants run (``--only mutants``) on commit ``f61f2d2`` caught 23
of the 30 mutants drawn over all modules, against a bar of 26, and 17 of the
20 in control logic, against 14. The CI run on commit ``7ce656d``, after the
registered scan bypass, drew again where the RTL had changed and caught 22
of 30 and 17 of 20. Its one new survivor (29) inverts the clock of the
bypass clock gate in engine 3, bank 5, low half. The runs below all have the
draw of that CI run, since the RTL has not changed since.

.. list-table::
   :header-rows: 1

   * - mutants run
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
   * - CI, commit ``7ce656d``
     - 22 of 30
     - 17 of 20
   * - commit ``87da778``, ``build/signoff/mutants_tb`` (1,767 s)
     - 22 of 30
     - 17 of 20
   * - commit ``9ac1549``, ``build/signoff/mutants_tb2`` (1,529 s)
     - 22 of 30
     - 17 of 20
   * - commit ``2a53823``, ``build/signoff/mutants_0`` (939 s)
     - 22 of 30
     - 17 of 20
   * - commit ``1a78142``, ``build/signoff/mutants_1`` (1,013 s)
     - 24 of 30
     - 17 of 20
   * - commit ``a5c01d7``, ``build/signoff/mutants_2`` (944 s)
     - 24 of 30
     - 17 of 20
   * - pixel slices, bench of commit ``4fadb4f``,
       ``build/signoff/mutants_cluster`` (1,100 s)
     - 24 of 30
     - 17 of 20
   * - run 19, the whole ``make signoff`` of commit ``f0199aa``
       (about 900 s beside the other checks)
     - 24 of 30
     - 17 of 20

Every run used four jobs. The draw on the RTL with the pixel slices has
two mutants in slices, 8 (a spine slice's ``skid_valid``) and 94 (the
``skid_data`` load of port 1's slice), and both are caught. The same nine
survive, with 100, 103 and 106 now numbered 101, 104 and 107. The bench of commit ``1a78142`` (and of
``a5c01d7``, which only rewraps a comment) catches mutant 10
in the ``rst_tap`` run, where engine 3's ``wb3_data`` reads all ones after a
BIST run, and mutant 29 in the ``bist`` run, where 12 pairs of the folded
capture picture leave engine 3 with rows 2 and 3 unlike rows 0 and 1. Both
checks are described above (Capture mode, Outputs between transfers).

Run 19 drew on the same RTL and bench as the slice run, and numbers the
survivors 4, 7, 17, 21, 25, 28 and 101, 104, 107 in control. Its 21 and 25
are the 20 and 24 below, and its 101, 104 and 107 the 100, 103 and 106. We
traced the nine again in the RTL of commit ``69f2402`` and found no output
that the interface fixes and that any of them changes:

- 28 is redundant. Engine 3's ``sts_idle`` is registered from an idle term
  that includes ``!ar_wr_valid`` and every stage that can push an
  above-row write, and it passes the same two status stages as the quiet
  flag. So in every cycle where the barrier sees the engine idle, it also
  sees ``ar_wr_valid`` low. ``STATUS`` reads ``sts_idle`` alone, so a
  status read during traffic cannot show the mutant either.
- 7 is dead. With a depth of 2 the FIFO stores one entry, the pointer
  stays 0, and the mutated sum is selected only for a pointer other
  than 0.
- 21 and 104 change the register-file output only in cycles after no read.
  The only window in which the interface fixes ``wb3_data`` or
  ``wb0_data`` with no valid beat is from the end of a BIST run to the
  engine's next header, and there every word of the macro is 0, so the
  extra reads return the value that the unmutated macro holds.
- 25 changes ``rd_out[125]`` only in cycles after no read, and every load
  of ``rd_out`` (the pair stage's ``read_pending``, the collar's
  ``compare_pending``) takes it in the cycle after a read.
- 17 sits on an output bit of the head multiplexer that has no load, and
  107 loads the pair stage's register in every cycle, where the arbiter
  takes it only in the cycle after a read. Both are traced in the table
  below, as 17 and 106.
- 4 and 101 change only when the engine takes a beat or claims a pair,
  which shows as the timing of ``pix0_ready`` and of the writeback order.
  The interface leaves both free, and the workload's rate stays under its
  budget of 32 cycles per MB.

We therefore added no bench check for them, and made no mutants run on
this commit, since neither the RTL nor the bench has changed since run 19.
The survivors in the numbering of the slice run and the earlier replays
follow.

Nine survivors remain: 4, 7, 17, 20, 24, 28 and 100, 103, 106 in control.
We replayed them on the mutated netlist of ``build/signoff/mutants_0``, with
the simulator command of its bench build and a copy of the bench (not
committed) that prints every port of the cluster in each cycle where one
changes, and compared each survivor's output with the run without a mutant.
The replays covered the twelve runs, and variants with long stalls:

- ``workload``, ``tall`` and ``random`` with 3% to 6% a cycle of a
  ``wb<e>_ready`` low burst of up to 3,100 cycles, 50% to 70% of the other
  cycles with ready low and 20% to 40% input gaps (``workload`` then misses
  its cycle budget, with and without a mutant);
- ``edges`` with ready held low in every cycle, which ends on the watchdog
  once the engines are full;
- ``bist`` with one more BIST run after its functional picture, which no
  committed run has (its capture picture then took no header, because the
  variant left ``CTRL.enable`` at 0).

Mutant 4 alone changed a port, and only the cycles in which ``pix0_ready``
is high (22 changed lines in ``workload``, 3 with stalls). No other survivor
changed any port in any cycle of these replays. We then traced each one
through the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what the ports show
   * - 4
     - ``eng_input`` of engine 0: entry 3 of 5 keeps asking for its low
       block's bank after the block is written
     - The entry writes the same data into the same slot again until it is
       released, and the last such write is granted in the cycle that
       reports the pair to the scoreboard, before any edge on the block can
       issue. An entry 4 that wants the same bank waits meanwhile, so only
       the timing of input grants and of ``pix0_ready`` changes, which the
       interface leaves free.
   * - 7
     - ``eng_fifo``, the response FIFO of engine 1's above client:
       ``pointer + 1`` stuck at 1
     - With a depth of 2 the store behind the head has one entry. The read
       pointer is 0 from reset on and selects nothing, so neither the
       pointer nor the sum drives any other logic. A bounded check of the
       FIFO alone (Yosys's SAT prover, 40 cycles from a zero start, 8 data
       bits) found no difference.
   * - 17
     - ``top_head_queue``, writeback stage 1: bit 1 of entry 0 in the head
       select of ``wb1_data[2]``
     - Sign-off reads that select (with Yosys) as a three-bit multiplexer of
       which only the top bit is used. In ``rtl.json`` of
       ``build/signoff/mutants_0`` the two lower output bits of that cell
       have no load, and the mutant is on one of them.
   * - 20
     - macro model of engine 3, bank 2, low half: read enable stuck at 1
     - The macro reads its address in every cycle. Every reader (read
       crossbar, writeback and above-row reads, BIST collar) takes the
       output at the edge after its own read, before the extra read has
       changed it. The change can show only in the block-store read data that
       ``wb3_data`` carries while no beat is valid, which the interface leaves
       undefined.
   * - 24
     - macro model of store macro 3: ``rd_out[125]`` set in cycles without a
       read
     - The pair stage and the collar take the macro output only at the edge
       after a read, before the bit can change, and in test mode the store
       returns write data. No output reads the bit under any input.
   * - 28
     - ``dbf_cluster``: engine 3's quiet flag ignores ``ar_wr_valid``
     - The barrier needs engine 3's idle flag as well, which covers its
       above-row write port one cycle earlier, and an engine that was idle
       cannot raise ``ar_wr_valid`` in the next cycle. The barrier therefore
       decides alike in every cycle.
   * - 100
     - ``eng_output`` of engine 2: a lane may not claim any pair of the
       context whose pair it holds
     - The lane claims its next pair of that context one cycle later. No
       pair is lost or sent twice, and in the replays the ports did not
       change at all.
   * - 103
     - bank wrapper, engine 0, bank 3, low half: ``bist_valid`` stuck at 1
       in the read enable
     - The macro also reads in the cycles of a run that carry no operation:
       the clear cycles, at address 0 (except in the first run after
       ``rst_n``, where it writes), and the drain, where every word is 0.
       Only a run that follows a picture can differ, in the macro output
       until the run's first read, which shows nowhere but in the undefined
       ``wb0_data`` with no valid beat. The replay with that sequence showed
       no difference.
   * - 106
     - ``top_pair_stage`` of pair 5: ``read_pending`` of macro 1 stuck at 1
     - The stage loads the macro output in every cycle, but the macro holds
       it between reads, and the arbiter takes the data exactly four cycles
       after its grant, in the cycle after the read, when both versions
       have loaded the same word.

So five survivors (7, 17, 24, 28, 106) change no output under any input,
two (4, 100) change only handshake timing, and two (20, 103) can change
only the writeback data of cycles without a valid beat, which the interface
leaves undefined because it is the block store's read data. No allowed
input and no defined output catches them, and the draw over all modules
stays at 24 of 30 against its bar of 26. Sign-off would replace the first
five once a proof shows that no output changes, but its runs reported that
they did not try, because the design is too large.

Earlier, on the bench of commit ``f61f2d2``, whose draw numbered mutants 7,
10 and 17 as 8, 11 and 18, mutants 4 and 100 were run by hand on seeds 2 to
4 of the ``workload``, ``random``, ``edges`` and ``pictures`` runs, and
mutants 7, 10, 17, 20, 24, 28, 103 and 106 on seeds 2 and 5 of ``random`` and
``bist``. Every run passed, and the workload gave the same cycles per MB on
every port with mutants 4 and 100 as without (25.80 on the slowest).

The top's whole sign-off of run 26 (commit ``7bbea2f``, on the repaired
RTL) drew again and caught 25 of 30, and 16 of 20 in control. Its survivors
are 5, 8, 17, 23 and 26, and 95, 100, 102 and 106 in control. Of these, 5,
17, 23, 26, 100, 102 and 106 are the mutations traced above as 4, 17, 20,
24, 100, 103 and 106. Two are new:

- 8 makes the ``SEQ_IDLE`` compare in the logic of ``state`` never match
  in engine sequencer 1 of ``top_bist_ctrl``. The idle sequencer then takes
  the drain branch for ``state`` alone, and that branch leaves it at
  ``SEQ_IDLE``. The compares that ``drain_count`` and ``done`` use are
  separate cells and are not changed.
- 95 clears bit 2 of engine 3's count of reserved response slots in the
  arbiter, so a count of 4 reads as 0 and the arbiter may grant a fifth
  read while four are in flight. The engine's above-row client asks for a
  read only while its FIFO has room for every beat, so ``ar_rsp_ready``
  stays high, the response queue to the engine never fills and no response
  is lost. The count comes back to 0 when the last response leaves. The
  arbiter's idle term can rise one cycle early after a sequence's last
  grant, but the store's idle also needs no response to be valid, and the
  barrier needs engine 3 idle, which it is not while it waits for those
  responses. This is reasoning alone, and no replay was made.

``make check-survivors`` proves 8 and 17 at the level of their modules.
Each script elaborates the module with the steps that sign-off's mutation
flow uses, forces the one input bit that the survivor names, and proves the
copy equal to the original with Yosys's ``equiv_simple`` and
``equiv_induct``. The proof matches every register and output by name, so
it holds from any state in which both copies agree. 8 is proved on
``top_bist_ctrl`` and 17 on ``top_head_queue`` at the parameters of
``u_wb_skid1``, where the forced bit lands on one of the two output bits of
the three-bit head multiplexer that nothing reads.
``make check-survivors-negative`` forces another bit of each cell (the
``SEQ_CLEAR`` compare, and bit 2 of the same multiplexer), and passes only
if both proofs fail. Sign-off would set these two aside with a proof of its
own, and with them set aside the draw reaches 25 of 28 (89%).
