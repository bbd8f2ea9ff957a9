Run 14: the top's M7 over the engines
=====================================

Run 14 takes the top's grid over the engines from one M7 pair every 10.8 um
to one every 2.176 um, as derived in the plan (Top grid over the engines).
The whole-die pattern stays, and the dense straps are drawn in a second grid
pass over the engines only. The engine is the layout of run 13, unchanged.

The top was rebuilt from the floorplan at 4 threads, on a copy of the build
of commit ``2a53823`` (the flow of run 13) that run 14 started from. To
tell the grid's effect from the thread count's, the unchanged flow was also
rebuilt at 4 threads from the same floorplan, outside the build's stage
rules (below, "old grid, 4 threads"). Its placement equals the start
build's and its tree does not, and its ECO figures equal run 13's. Run 14's
placement differs from both, so the denser grid moved the placer. Stage
times of run 14: grid 32 s (the second pass takes 31 s and 11.7 GB), tree
522 s, global routing 89 s, detailed routing 129 s, ECO 113 s. The committed
grid script differs from the one that built run 14 only in its comment.

Cause
-----

The engines draw 294 of the cluster's 388 mW at the filtering load, and the
top feeds them through M7 alone, between the M8 bundles and the engines' M6
pins. With 5% of M7 for each net, sign-off's whole run on the top of run 13
read 2.52% on VDD (15.9 mV at ``u_engine3``) and 2.69% on VSS (16.9 mV at
``u_engine0``) against the top's 1.6% (run 13's record).

IR drop
-------

Sign-off's power and ir checks ran on the routed top of run 14, with each
engine at its own run's power: 73.5 mW at the filtering load and 47.3 mW
under BIST, from power and ir runs of the engine in the same build (which
repeat run 9's drops inside the engine: 0.76% and 0.63% filtering, 0.71% and
0.64% under BIST).

.. list-table::
   :header-rows: 1

   * - load and net
     - run 13 (M7 5% a net)
     - run 14 (25% over the engines)
     - limit
   * - filtering, VDD
     - 2.52% (15.9 mV, ``u_engine3``)
     - 1.65% (10.4 mV, ``u_engine1``)
     - 1.6%
   * - filtering, VSS
     - 2.69% (16.9 mV, ``u_engine0``)
     - 1.37% (8.65 mV, a clock buffer of the top at (153.5, 5.4))
     - 1.6%
   * - BIST, VDD
     - 1.10%, engines not counted (see below)
     - 1.06% (6.71 mV, ``u_engine1``)
     - 1.6%
   * - BIST, VSS
     - 1.27%, engines not counted
     - 1.18% (7.40 mV, a clock buffer of the top)
     - 1.6%

The runs were ``signoff run signoff/dbf_engine.toml -D load=LOAD --only
power,ir`` for the engine, and the same with the copy of the top's
configuration described below for the top, each load in its own ``--out``
folder. From the logs of the top::

  FAIL  ir           1 of 2 items passed, 1663 s
          fail drop/VDD: 1.6533 % (at most 1.6), 10.4 mV at u_engine1 (335.559, 224.886)
  figures: power_mw=388.37

  PASS  ir           2 of 2 items passed, 1694 s
  figures: power_mw=263.1

The drop at each engine, in mV at the filtering load, beside the distance
from the engine's middle to the nearest pad column of the net:

.. list-table::
   :header-rows: 1

   * - engine
     - VDD
     - nearest VDD pads
     - VSS
     - nearest VSS pads
   * - ``u_engine0``
     - 4.34
     - 5.2 um
     - 7.51
     - 19.8 um
   * - ``u_engine1``
     - 10.42
     - 22.9 um
     - 3.83
     - 2.1 um
   * - ``u_engine2``
     - 7.73
     - 9.3 um
     - 5.83
     - 15.7 um
   * - ``u_engine3``
     - 4.86
     - 8.4 um
     - 8.01
     - 16.6 um

The solver takes an engine's current at the midpoints and ends of its M6
pin shapes: its current file shows the largest currents near engine 1 on
the M6 pins into their midpoints at x = 335.45 um (up to 4.3 mA a pin). That
current crosses from the pad columns on the M8 bundles, the only horizontal
supply layer above the engines, so the drop follows the distance from the
engine's middle to the pads of its net, and it is largest at the middle of
the die, where the top's own load is largest too (its cells read up to
6.9 mV on VDD in the band under engine 1). VDD at engine 1 is 0.34 mV over
the limit. M7 density no longer sets the drop there: the next step is more
M8 across the engines, for example one more strap on each side of every
bundle in the 9 um gaps between bundles, which would cut the bundles'
resistance by a quarter. A trial of the grid stage alone with eight-strap
M8 bundles (the six under each pad and one more a side, at the bundle's
own pitch) built without a warning beyond the first pass's, with 3.24 um
between bundles of the two nets. It was not taken through routing and
sign-off.

Power at the top
----------------

``make ir-cluster-filter`` runs the top's power and ir checks with the
engine's report from ``make ir-engine-filter``. On run 14 that run counted
each engine at 0 mW (``power_mw=94.267``, the top's cells and its 16 SRAMs
alone), where the whole run of run 13 counted them at their run's power
(390.8 mW): sign-off took no power from the engine's power-and-ir run. Its
ir check was also stopped by the machine's memory limit (``openroad exited
with -9``) while other jobs held 43 of its 47 GB. The figures above come
from a copy of the top's configuration, outside the repository, that adds
``macro_mw.dbf_engine`` at the engine's power for each load, which is the
power that the whole run gives each engine. The BIST figures of run 13 at
the top (1.10% and 1.27%) came from the same make target, so they leave out
the engines. With them, the BIST load gives 263.1 mW at the top and passes
on both nets (the table above).

Routing
-------

Over an engine only M7 is free for the top's signals. The dense straps
leave 1,030 to 1,078 free M7 tracks over each engine (2,829 before), and
run 14 routed 115 top nets across engines 1 and 2 on M7 (65 and 50), against
128 in the build before.

.. list-table::
   :header-rows: 1

   * - figure
     - start build
     - old grid, 4 threads
     - run 14
   * - M7 resources after derating
     - 5,517,814
     - 5,517,814
     - 4,169,767
   * - M7 use after global routing
     - 7.18%
     - 7.20%
     - 9.49%
   * - overflow after global routing, tracks (edges over the engines)
     - 85 (0)
     - 81 (0)
     - 167 (0)
   * - overflow after repair
     - 92
     - 61
     - 158
   * - router violations
     - 4 (M5 spacing at ``ar_wr_data[101]``)
     - 4 (the same)
     - 4 (the same)
   * - utilization after the ECO
     - 51.6%
     - 51.7%
     - 51.4%

Every overflowing gcell edge of the three builds lies in the SRAM band (128
of run 14's 154 reported edges), the band under the engines and the south
band, where the grid did not change. The overflow doubled with the moved
placement, and the router still ends with the same 4 faults.

Timing at the ECO
-----------------

The flow's own ECO report (``reports/11_eco_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start build
     - old grid, 4 threads
     - run 14
   * - setup, SS
     - -23.8
     - +2.2
     - +0.1
   * - hold, SS
     - -0.7
     - -23.8
     - -7.7
   * - setup, FF
     - +74.8
     - +78.8
     - +84.5
   * - hold, FF
     - -18.3
     - -41.1
     - -34.4

The worst hold ends are the engines' pixel pins, as before (see the pending
rows). Against the start build, run 14 gains 23.9 ps of setup at SS and
loses 7.0 ps of hold at SS and 16.1 ps at FF. Against the old grid at the
same thread count it loses 2.1 ps of setup at SS and gains 16.1 and 6.7 ps
of hold. The start build's own figures differ from run 13's by more than
that on the same flow, so the pixel window moves by 20 ps and more with
the tree alone.

Not done
--------

- The top's drc and lvs checks on the new GDS, and its whole sign-off run.
- A run with wider M8 bundles.
