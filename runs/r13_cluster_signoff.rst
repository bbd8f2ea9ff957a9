Run 13: whole sign-off of both levels
=====================================

Run 13 is the committed flow (commit ``b979d0e``) built from a clean build
folder at 8 threads: synthesis of both levels, the engine through its ECO,
abstract and GDS, and the top from floorplan to GDS, in about 15 minutes of
flow time. The engine's stages came out as in run 9, and its whole sign-off
run repeats run 9's figures.

Both levels then had a whole sign-off run, one after the other, with nothing
else on the machine:

- ``signoff run signoff/dbf_engine.toml --record -j 8``: 22 minutes;
- ``signoff run signoff/dbf_cluster.toml --record -j 13``: 48 minutes. The
  drc check read all 534 of its windows in 30 minutes, and the timing audits
  finished in 41. In run 11 the same run had been stopped in its drc check
  after more than two hours, with other runs sharing the machine.

.. image:: dbf_cluster_routed_r13.png

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - passed
     - open
     - failed
   * - ``dbf_engine``
     - OPEN
     - 27
     - clocks
     - none
   * - ``dbf_cluster``
     - FAIL
     - 19
     - mutants, ir, slack, clocks, levels
     - drc, electrical, sdc, constrained, exceptions, record, each only on a
       pending row that no longer had a miss under it

The six stale rows were removed after the run, so the top's open items are
now its five open checks. The ``record`` check wrote the top's first row of
``runs/signoff.csv``.

Timing
------

Worst slack from sign-off, per mode and corner (ps). The top's figures are
the same in its five modes (func, shift, capture, bist and jtag), except
setup in shift mode.

.. list-table::
   :header-rows: 1

   * - level and modes
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - engine, func, capture and bist
     - +3.5
     - +51.8
     - +80.0
     - +4.4
     - +4.2
     - +0.5
   * - engine, shift
     - +818.8
     - +872.2
     - +899.9
     - +4.4
     - +4.2
     - +0.5
   * - top, func, capture, bist and jtag
     - +4.9
     - +70.2
     - +107.0
     - -36.9
     - -42.7
     - -49.8
   * - top, shift
     - +463.8
     - +542.0
     - +583.4
     - -36.9
     - -42.7
     - -49.8

Every hold miss at the top is on the engines' pixel pins: 938 of 40,837
ends at SS (TNS -14.68 ns), and 1,028 at TT and FF (TNS -27.36 and
-33.07 ns). From the log::

  fail hold/func/SS: -0.036858 ns (at least 0), pix0_data[142] to u_engine0/pix_data[142]; 938 of 40837 endpoints miss, by 14.68 ns in all
  fail hold/func/FF: -0.04979 ns (at least 0), pix1_data[46] to u_engine1/pix_data[46]; 1028 of 40837 endpoints miss, by 33.07 ns in all

The flow's own ECO report on the same layout reads setup +2.2 ps at SS, and
hold -23.8 ps at SS and -41.1 ps at FF. Its hold repair added 755 and then
27 buffers, and stopped on 1,028 pixel pins.

The pixel window
----------------

We traced ``pix1_data[46]`` into engine 1 with the flow's timer, at one
corner per session, on the routed top and the engine's own views:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - FF
   * - launch: the register that the pixel budget counts from, early / late
     - 483.2 / 561.0
     - 296.5 (early)
   * - capture: engine 1's clock pin, early / late
     - 298.2 / 343.2
     - 226.0 (late)
   * - the engine view's hold requirement at ``pix_data[46]``
     - 181.1
     - 117.9
   * - the engine view's setup requirement
     - -114.6
     - about -75
   * - clock reconvergence credit
     - 0
     - 0
   * - slack, hold / setup
     - -17.4 / +34.1
     - -41.0 / large

The budget launches from the top register nearest the mean clock arrival,
behind the fifth trunk leaf and a clock gate. It shares only the trunk's
first three buffers (105 to 120 ps at SS) with the engines' clock pins.
The 5% early and late derates therefore act on some 450 ps of each clock
path at SS and 300 ps at FF, and the timer gives a path that starts at a
port no reconvergence credit for the shared part.

The balance also moves between corners. The engine's pixel registers are
clocked about 20 ps before the top's mean arrival at SS, and about 20 ps
after it at FF, because the trunk to the engines is mostly wire and the
top's register tree is ten buffers and a gate deep. The ECO's own balance
report says the same (engine 1: the top's mean is 15.5 ps after the engine's
registers at SS and 4.8 ps before them at FF). No single shift of either
tree fits both corners, and padding the pixel paths for FF costs about 1.7
times as much at SS, where setup has 5 to 35 ps.

The flat timing of the same layout shows that the window itself is short at
SS: with every engine's netlist and parasitics read by instance path, the
engines' pixel port registers miss setup by 14.2 ps and hold by 13.5 ps at
SS, and hold by 27.0 ps at FF. A top-level change is needed: a shallower
top tree that shares more of its path with the engines, a register stage on
the pixel inputs at the top, or both. Neither was tried in this run.

We also checked whether the engine's views count the clock uncertainty a
second time. They do not: views written from constraints without the
uncertainty lines have the same tables to the hundredth of a picosecond.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - top
   * - drc
     - 0 judged; 32,210 markers in stock rules, not judged
     - 0 judged in 534 of the die's 2,670 windows; 467,526 markers in 17
       stock rules (mostly the grid's via arrays), not judged
   * - routing, lvs
     - pass
     - pass; the router's own report still holds 4 M5 spacing faults at
       the engines' ``ar_wr_data[101]`` pins, which sign-off's deck does
       not read as a fault
   * - electrical
     - pass
     - pass: the scan enable repair of run 12 holds
   * - sdc, constrained, exceptions
     - pass
     - pass in all five modes
   * - clocks
     - 16 pixel registers 35.8 ps from the mean at SS, against 34.0; slew
       49.7 ps at TT; skew 51.3 ps
     - port registers up to 69.0 ps from the mean at SS (604 of 2,336),
       45.9 ps at TT and 41.5 ps at FF, against 34.0; the worst in the
       writeback skid buffers; slew 32.7 ps at TT
   * - ir, filtering load
     - 0.76% VDD, 0.63% VSS (limit 0.8%)
     - 2.52% VDD, 2.69% VSS (limit 1.6%), worst inside the engines
   * - ir, BIST load (``make ir-cluster-bist``, a run of power and ir
       alone at each level)
     - 0.71% VDD, 0.64% VSS, 47.3 mW
     - 1.10% VDD, 1.27% VSS, worst at clock buffers of the top's tree;
       the check passes
   * - power
     - 73.5 mW
     - 390.8 mW
   * - mutants
     - 90% of 30, 95% of 20 in control
     - 22 of 30 (73.3%, the bar is 85%), 17 of 20 in control
   * - coverage
     - 99.5% lines, 99.4% branches
     - 99.7% lines, 99.7% branches
   * - gatesim, bench, equiv, rtl, crossings
     - pass
     - pass
   * - levels
     - not applicable
     - open: the engine's run is OPEN on its clocks check

Utilization is 63.0% for the engine and 51.6% for the top (113,980 placed
cells).

Project checks
--------------

``make check-physical`` on run 13 (the flat reports at SS and FF):

- engine: hold buffers 2.40%, skew 58.1 ps against 60, utilization 63.01%
  against 57 to 61% (miss, listed as ``engine_utilization``);
- top: hold buffers 4.09% of its cell area, 2.87% of the cluster's;
- flat clock skew of ``clk`` across the cluster: 190.8 ps at SS (miss,
  against 120) and 106.6 ps at FF; each engine inside the cluster 58.1 ps
  at SS and 43.3 ps at FF;
- flat timing: setup -14.2 ps at SS and +88.7 ps at FF, hold -13.5 ps at SS
  and -27.0 ps at FF, all on the engines' pixel port registers.

CI trial
--------

``.ci/run`` on a clean clone of commit ``7f0985c``, with an empty HOME:
24 of 24 steps passed. It rebuilt both levels through GDS (engine 163 s,
top 430 s of flow), passed the flow gate with the pending rows above, proved
both routed netlists equal to the RTL, and ran the scan shift, the
unknown-output run and the TAP-driven BIST on the routed netlists (BIST done
after 4,780 ``clk`` cycles from ``trst_n``, against 50,000), each with its
bad input failing as it must. The mutants step took 449 s.

Not done in this run: any change to close the pixel window, the top's IR
drop at the filtering load or its port skew, and new tests for the eight
mutant survivors. By a trace of the RTL, survivor 7 (a pointer of a
one-entry FIFO) cannot change any output, survivors 28 and 29 change nothing
that the specification defines at the ports, and 10 and 17 probably do not
either; 4, 20 and 24 may be reachable with long stalls. None of these was
confirmed by a single-mutant run.
