Run 9: the engine grid at the row ends and the clock port
==========================================================

The engine below is the frozen RTL (commit ``7833dd7``). The layout before
is the one that CI built with the flow of commit ``7ce656d``. The layout
after is the flow of commits ``2ea53a8`` and ``9ce6077``, rebuilt from the
floorplan at 8 threads. The outline, the 925 signal pins and the M6 power
pins are the same in both DEFs.

Sign-off on the layout before
-----------------------------

We read the layout before with ``signoff run signoff/dbf_engine.toml --only
slack,clocks,sdc,electrical,parasitics,corners -j 4``. It took 73 minutes on
a loaded machine, and its largest process peaked at 2.2 GB. The clocks and
sdc checks passed under their pending rows. The sdc row was removed, and the
clocks row now holds the miss of the layout after (below). Electrical,
parasitics and corners passed. Slack stays open on hold at FF::

  fail hold/func/FF: -0.000689 ns (at least 0), pix_data[84] to u_input.port_data[84]$_DFF_P_/D; 7 of 31139 endpoints miss, by 0.001919 ns in all

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func, capture, bist
     - +1.5
     - +57.2
     - +86.8
     - +6.8
     - +2.8
     - -0.7 (7 ends)
   * - shift
     - +823.8
     - +872.7
     - +898.3
     - +6.8
     - +2.8
     - -0.7 (7 ends)

The other figures were a clock skew of 41.8 ps, a port skew of 26.1 ps
(pixel input registers ahead of the mean at SS, against 34 ps), a clock slew
of 31.1 ps at TT (against 60) and a mean clock arrival of 257.7 ps at SS.
The skew of 65.6 ps that run 7 read is gone on this layout, and the
project's own check reads 47.0 ps on its final SPEF, so the row
``engine_skew`` was removed.

IR drop
-------

On the same layout ``make ir-engine-filter`` read 1.33% on VDD at
``macro_clock_buffer_5`` (30.105, 27.81) and 1.57% on VSS at ``_066122_``
(177.795, 56.16), at 78.5 mW. Of 146,036 points per rail, 73 on VDD and 69
on VSS exceeded 0.8%, in three places:

- the west ends of the core rows beside the inner west macro column
  (x 29.9 to 33 um), up to 1.33%;
- the east ends of the core rows beside the inner east macro column
  (x 176 to 178 um), up to 0.99% on VDD and 1.57% on VSS;
- the macro clock taps, sixteen buffers of up to BUFx16f in two clusters at
  x 99.5 to 102 um, in the lowest rows and around y = 49 um, up to 1.31%.

Each column of macro clock buffers sits at the row ends beside its macros.
The M5 pairs that lie over a macro meet no rail there, so those rows are fed
from one side only, and the drop followed the distance to the first pair
over the rows: 4.03 um at the inner west column and 3.43 um at the inner
east column, against 2.79 and 2.19 um at the channel ends, which read
0.71% and 0.67%. The macro clock taps stand between two pairs 5.1 um apart.

The grid script now finds the row ends from the cut rows and the pairs from
the grid settings. Each row end that lies more than 2.0 um from a pair gets
a pair 0.27 um inside it, which spans only the rows that end there and stops
1.08 um short of the north and south edge pins. That adds pairs at both
channel ends that qualify and at both ends of the core rows. A full-height
pair also stands in the gap between edge pins nearest the clock port
(101.47 um), with wide-metal spacing to each pin track. The five pairs are
new M5 shapes of the power pins.

The grid also moved the placement, because the routability-driven placer
sees the new straps, and the tree changed with it. Seven pixel register
groups now hung on one leaf net, each group buffer that joined it slowed the
ones chosen before, and their leads at FF fell to 0 to 7 ps. The ECO then
read hold -7.8 ps at FF on the pixel inputs (TNS -506). The tree stage now
may tap a group three levels above its leaf, and chooses every group again
once all of them are in place. The ECO sizes the group buffers for 28 ps at
SS and 14 ps at FF, since hold at FF binds first and sign-off's port window
is 34 ps. The ECO then read setup -0.4 ps and hold -0.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow of ``7ce656d``)
     - after
   * - IR drop, filtering load, VDD
     - 1.33% (8.35 mV)
     - 0.76% (4.80 mV)
   * - IR drop, filtering load, VSS
     - 1.57% (9.88 mV)
     - 0.63% (3.94 mV)
   * - IR drop, BIST load, VDD / VSS
     - 1.10% / 1.12% (run 6, older layout)
     - 0.71% / 0.64% (4.49 / 4.01 mV)
   * - power, filtering load
     - 78.5 mW
     - 73.5 mW
   * - flow timer after the ECO, setup SS / hold FF (ps)
     - +0.3 / -0.6
     - -0.4 / -0.3
   * - router violations after the ECO
     - 0
     - 0
   * - global route, gcell edges over the adjusted capacity
     - not kept
     - 190, all routed clean
   * - utilization after routing (project check)
     - 64.3%
     - 63.0%
   * - hold buffers
     - 2.5%
     - 2.4%
   * - clock skew, project check on the final SPEF at SS
     - 47.0 ps
     - 58.1 ps
   * - sign-off clock skew / port skew (ps)
     - 41.8 / 26.1
     - 51.3 / 35.8
   * - sign-off setup SS / hold FF, func (ps)
     - +1.5 / -0.7
     - +3.5 / +0.5

On the layout after, the filtering run read::

  pass drop/VDD: 0.76159 % (at most 0.8), 4.8 mV at macro_clock_tap_11 (100.629, 0.27)
  pass drop/VSS: 0.62587 % (at most 0.8), 3.94 mV at macro_clock_tap_10 (102.168, 24.3)

The row ends beside the macros now read 0.32% at most on either rail, and
the worst points have moved to the macro clock taps in the second row by
the ``clk`` pin, which leave 0.04 points of the engine's share. A filtering
run on the same grid with the tree of the first rebuild read 0.70% and
0.64%. The run after took 30 minutes and peaked at 3.2 GB. The BIST run
(``make ir-engine-bist``, 55 minutes, 3.2 GB) read 0.71% on VDD at
``macro_clock_tap_15`` and 0.64% on VSS at 47.3 mW. Both loads pass, so the
ir row was removed.

The sign-off read of the layout after (the command above without sdc) passed
slack, electrical, parasitics and corners. Its worst setup is +3.5 ps at SS
on ``pix_data[78]`` and its worst hold +0.5 ps at FF, in every mode, so the
pixel inputs meet setup and hold at both corners. It took 63 minutes and
its largest process peaked at 2.2 GB. The clocks check failed on the port
skew at SS in func, capture and bist mode::

  fail port_skew/func/SS/clk: 0.035756 ns (at most 0.034015), u_input.port_data[100]$_DFF_P_/CLK at 0.2205, mean 0.2563; 16 of 926 port registers over

The 16 registers are the group of ``port_clock_buffer_16`` at the east end
of the pixel pins. Its tap on the net two levels above its leaf gave 5 ps of
lead at FF, and the one three levels up gives 34.3 ps at SS even with the
smallest buffer, so neither meets both corners. The clock slew was 49.7 ps
at TT (against 60) and the clock skew 51.3 ps.

The layout after also passed equivalence with the RTL (``make
equiv-engine``, 71 s), and the flow gate (``make gate-engine``) passed with
its slack under the pending row. The gate times the router's own
extraction and reads hold -1.3 ps at FF in every mode and setup -5.3 ps at
SS in bist mode (``u_output.ar_row[8]``), where sign-off's extraction
passes, so the slack row stays for CI although sign-off asks for it to go.
A trial gate that read the SDC again after its extraction read -0.4 ps and
-0.3 ps in func mode, the ECO's figures, and still -5.3 ps in bist mode.
The early check (``make early-engine``) passed lock, placement, exceptions,
constrained and sdc on the placed DEF. The project's physical
check passed the tree, the hold buffers and the skew (58.1 ps against 60)
and failed the utilization (63.0%), which stays pending.

Whole sign-off run
------------------

The engine was built again from synthesis on main at commit ``095c249``, the
flow of this run with the top's changes of run 10 (which leave the engine's
layout as it was, and its abstract with the shapes within a micron of the
edge), and sign-off ran on it whole (``signoff run signoff/dbf_engine.toml
--record -j 4``). It took 114 minutes at 4 cores beside a CI trial and the
top's layout runs. The verdict was SIGNOFF FAIL, because two pending rows
were stale, and clocks stayed open::

  SIGNOFF FAIL dbf_engine (not signed off): 26 passed; failed: slack, record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
  fail pending/*: nothing fails under the pending row dbf_engine:slack: remove the row
  fail pending/*: nothing fails under the pending row dbf_engine:record: remove the row
  fail port_skew/func/SS/clk: 0.035756 ns (at most 0.034015), u_input.port_data[100]$_DFF_P_/CLK at 0.2205, mean 0.2563; 16 of 926 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup and hold slack, worst of every mode and corner
     - +3.5 ps and +0.5 ps
   * - power at the filtering load
     - 73.5 mW
   * - synthesized cells
     - 58,691
   * - cell area
     - 11,278 um2
   * - wire length
     - 674,250 um
   * - drc
     - passed; 32,210 markers in 11 rules that stock blocks also break are not judged
   * - ir, gatesim (24 runs), mutants, coverage, equiv, rtl, lvs
     - passed

The record row is removed, since the run wrote ``runs/signoff.csv``. The slack
row stays, because the flow gate in CI still reads the small misses above.

Not run
-------

- The sdc check on the layout after, before the whole run. The constraints
  did not change, and it passed on the layout before.
- The BIST load on the layout before.
