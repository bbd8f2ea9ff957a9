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
ir row stays, with these figures. Left open:

- The macro power. The estimate and the Liberty's clock charge are counted
  together, so if 1.2 mW stands for the whole macro, each one is counted
  about 7.9 mW too high.
- The grid. The M5 and M6 straps over the macro columns were sized for
  19 mW of macro power.
- The cluster, which is only placed, so its power and ir checks were not
  run. ``make bumps`` found half its feed points on no strap, because each
  bump bundle has 3 of its 6 straps on M8 and M9.
