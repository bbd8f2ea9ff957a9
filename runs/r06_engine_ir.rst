Run 6: power and IR drop on the routed engine
=============================================

Sign-off's power and ir checks ran on the routed engine built from commit
``a5a9fe5`` with four threads, once for each load, with the settings of
commit ``d4aa8ad`` (SS, func mode, 1.2 mW added to each register file). The
filtering run took 35 minutes and the BIST run 63, of which 17 were its
48 us gate-level simulation. Each peaked at 3.2 GB.

.. code-block:: text

   pass total: 201.8 mW on the run test=workload, mode func, corner SS
   fail drop/VDD: 2.7254 % (at most 0.8), 17.2 mV at u_store.u_bank3_0.u_macro (24.54, 72.24)
   fail drop/VSS: 2.2649 % (at most 0.8), 14.3 mV at u_store.u_bank6_1.u_macro (196.484, 44.16)
   note: the power of fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - macros (mW)
     - VDD drop
     - VSS drop
   * - full-rate filtering
     - 201.8
     - 149.5
     - 2.73%
     - 2.26%
   * - BIST
     - 176.5
     - 148.5
     - 2.72%
     - 2.24%
   * - full-rate filtering, second pass (macro views of commit ``c54ef10``)
     - 72.9
     - 20.6
     - 1.24%
     - 1.19%
   * - BIST, second pass (macro views of commit ``c54ef10``)
     - 47.3
     - 19.2
     - 1.10%
     - 1.12%
   * - limit
     -
     -
     - 0.8%
     - 0.8%

Both loads miss the engine's 0.8% by more than three times. The register
files cause most of it. Their kit Liberty charges 1.345 pJ on every edge of
both clocks, about 7.9 mW a macro at 1.47 GHz, idle or not, and sign-off adds
the 1.2 mW estimate on top. The 16 macros then draw three quarters of the
engine's power, and the worst points of both rails lie on macros. Because
that charge does not depend on access, the two loads come out within
0.03 points of each other.

To separate the two, we repeated the filtering run once with a run-time
copy of the register file's Liberty without its internal power, named in an
uncommitted copy of the settings, so that each macro counts its leakage and
the 1.2 mW estimate alone.

.. code-block:: text

   pass total: 74.94 mW on the run test=workload, mode func, corner SS
   fail drop/VDD: 1.2392 % (at most 0.8), 7.81 mV at _068128_ (30.132, 83.97)
   fail drop/VSS: 1.1932 % (at most 0.8), 7.52 mV at _068405_ (30.132, 84.24)

The macros then draw 22.6 mW, and the worst points move to the logic just east
of the inner west macro column. The engine still misses its 0.8% by
half, so the grid needs work at either macro power.

The power check passed under its pending row, so the row was removed. The
ir row stays, with these figures.

Second pass
-----------

If 1.2 mW stands for the whole macro, the first pass counted each register
file about 7.9 mW too high. The settings of commit ``c54ef10`` therefore time
and measure both memories by copies of the kit's Liberty without their
internal power and leakage (``make macro-views``), with every timing arc
checked equal to the kit's. The kit's SRAM view charges the same 1.345 pJ per
clock edge on its single clock, about 4 mW a macro, and is treated the same
way at the top. We reran both loads on the same engine database with the
commands of ``make ir-engine-filter`` and ``make ir-engine-bist``, each into
its own folder, side by side on a loaded machine. The database predates the
registered scan bypass of commit ``aceac74``, which the checkout's engine RTL
holds. These checks simulate the routed netlist and read none of that RTL,
and the bench is the one of the first pass. The filtering run took
35 minutes and the BIST run 62, and each peaked at 3.2 GB. The filtering
run reported:

.. code-block:: text

   fail drop/VDD: 1.2392 % (at most 0.8), 7.81 mV at _068128_ (30.132, 83.97)
   fail drop/VSS: 1.1932 % (at most 0.8), 7.52 mV at _068405_ (30.132, 84.24)
   figures: power_mw=72.881

and the BIST run:

.. code-block:: text

   fail drop/VDD: 1.1008 % (at most 0.8), 6.94 mV at macro_clock_buffer_6 (30.105, 55.89)
   fail drop/VSS: 1.117 % (at most 0.8), 7.04 mV at macro_clock_buffer_6 (30.105, 56.16)
   figures: power_mw=47.325

The macros now draw 19.2 mW of estimate and 1.4 mW of switching on the nets
that they drive, which the timer charges to them. The drop is the trial's to
the last digit, because the worst points are not on the macros and the 2 mW
of leakage that left the macros changes only the drop at their own pins, by
0.24 mV.

Filtering stays the worse load on both rails. Under BIST the macros draw
their estimate and almost nothing else, while the clock tree still runs at
full rate, so the worst points stay at the same clock buffers.

We read ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the filtering
run. Only 52 of 141,624 points per rail exceed 0.8%, and none of them is away
from two places:

- the west ends of the rows east of the inner west macro column
  (x 29.9 to 31.7 um), at ``macro_clock_buffer_5`` to ``_8`` and their
  neighbours (33 points on VDD, 40 on VSS)
- the lowest rows at the south centre (x 101.2 to 103.5 um), at the 16
  macro clock taps by the ``clk`` pin (19 points on VDD, 12 on VSS)

The rows beside the inner west column start at the halo edge, 29.8 um,
while the nearest M5 pair, at 28.5 um, lies over the macro. Those row ends
are 4.2 um from the pair at 33.9 um, and the macro clock buffers there read
1.24%. The same buffers of the west outer, east inner and east outer columns
are 2.9, 1.3 and 0 um from a pair and read 0.72%, 0.49% and 0.24%. The grid
change that this points to is an M5 pair at every row end beside a macro
column and an added pair through the clock taps. It was not made in this
run.

Left open:

- The grid, as above. The engine misses its 0.8% by half on both rails.
- Of the other checks, only sign-off's macros check has read the register
  file's copy, and found its pins equal to the LEF's
  (``liberty/fakeregfile_64x64``, 0 differences, ``--only macros`` on the
  same database). No timing run has read the copies yet, so their timing
  rests on the script's comparison with the kit's files, and the SRAM's copy
  has been read by no check.
- The cluster, which is only placed, so its power and ir checks were not
  run. ``make bumps`` found half its feed points on no strap, because each
  bump bundle has 3 of its 6 straps on M8 and M9.
