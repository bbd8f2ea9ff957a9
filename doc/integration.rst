Integration notes
=================

``dbf_cluster`` is placed in the chip once per encoder core, four times in
all, as a hard block with its own power grid up to M9. It contains four
placements of the hardened ``dbf_engine`` and the top logic and SRAMs of the
spine. Ports, registers and formats are specified in *Dillon-DBF interface*, and
the design in *Dillon-DBF design plan*.

The design is not signed off. Every figure below names the run that gave it,
and the items still open are listed at the end.

Hand-off views
--------------

``make views`` copies the views of each level from the final layout into
``build/views/dbf_engine/`` and ``build/views/dbf_cluster/``, running the
layout stages first where they are out of date. None of these files is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/views/<level>/``
     - read back by
   * - GDS
     - ``<level>.gds``
     - the stream reader
   * - Verilog netlist, final, with scan stitched
     - ``<level>.v``
     - the timer, which links it
   * - SPEF
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - the timer, on the linked netlist at that corner
   * - SDC, one file a mode and a common file
     - ``constraints/<level>_<mode>.sdc``
     - the timer, every mode at SS and func at every corner
   * - LEF of the engine
     - ``dbf_engine.lef``
     - the timer at the top, with the top's netlist
   * - Liberty of the engine at SS, TT and FF
     - ``dbf_engine_ss.lib``, ``dbf_engine_tt.lib``, ``dbf_engine_ff.lib``
     - the timer at the top, one corner a session
   * - scan chain definition
     - ``scan_chains.txt``, ``scan_chains.json``
     - traced in the netlist
   * - TAP instruction list
     - the TAP section of *Dillon-DBF interface*
     -

The cluster's GDS holds the top with the engine's layout merged in, placed
four times, and the kit's cell layouts. The kit ships ``fakeram_256x128``
and ``fakeregfile_64x64`` as LEF abstracts only, so both GDS files
reference them by name without a structure. Chip integration must merge its
own macro layouts under these names. The cluster's netlist instantiates
``dbf_engine``, whose netlist is in the engine's folder, and the engine's
SPEF is read under each engine instance (``read_spef -path``).

The kit's extraction has one rule set, so the three SPEF files of a level
hold the same extraction. A corner differs only in the cell, macro and
engine timing views that are read with it. The macros have a typical view
only, which serves every corner with the 10% derate of the constraints.

Each mode file sources its common file by the path
``constraints/<level>_common.sdc``, so a timing session reads them from the
level's views folder. The common file sources the sign-off command's port
budget helper, which sets each port delay from the mean clock arrival at the
registers. A chip flow must provide it or replace those lines by the delays
it reports.

The engine's abstract is its LEF and one Liberty view per corner. Each
Liberty view is written in a session with its corner alone, so that it keeps
its own clock-to-output times. The views are written from the engine's
functional SDC without ``set_driving_cell``, because the port's driver would
otherwise be counted into every arc. The scan enable is left free in that
SDC, so the views keep the arcs to the chain ends, which the cluster's modes
hold at the engine's pins.

No LEF or Liberty view of the cluster itself is written.

Scan chain definition
~~~~~~~~~~~~~~~~~~~~~

``scan_chains.txt`` is written by ``flow/scan_definitions.py`` from the chain
file of the stitched layout. It gives the shift frequency (100 MHz), the
values of ``test_mode``, ``scan_en`` and ``trst_n`` in each mode as the
mode's SDC holds them, and for each chain its scan input and output, its
length in flops, its lockup latches, its clocks, whether the scan output is
inverted against the scan input, and its segments in shift order. At the
cluster a chain runs from a head segment through chain k of engines 0 to 3
to a tail segment. Every engine chain ends in a lockup latch, and every head
ends in one, so a latch sits at each of the five partition crossings.
``scan_chains.json`` lists every cell of each chain in shift order, and names
an engine's part by instance and engine chain.

Read-back
~~~~~~~~~

Each view is read once by the tool that consumes it, and a view that does not
read back fails ``make views``:

- GDS: the stream reader must find the level as the only top cell, a
  definition and a layout for every cell that is placed (the kit's macros
  aside), and each master of the netlist placed as often as the netlist
  instantiates it.
- Netlist, SPEF and SDC: the timer reads the netlist, links it, reads the
  SPEF of the corner with that corner's libraries, then one mode's SDC from
  the views folder, and reports setup and hold. Every mode is read at SS,
  and func at TT and FF as well. Every reading must be free
  of warnings and errors. No driver that has a load may be left without
  parasitics. Drivers without any load have no wire and are counted apart.
  Tap cells, which have no timing view, and case analysis on the engines'
  scan pins are kept as notices.
- LEF and Liberty: at the top, the timer links the cluster's netlist with the
  engine's LEF and the Liberty of the corner. Each signal pin of the LEF must
  have a Liberty port, each engine instance a timing cell, and a timed path
  must pass through the engines' inputs and through their outputs. The
  read-back asks for timed paths, not for positive slack.
- Scan chains: each chain is traced in the netlist from its scan input
  through buffers and inverters to its scan output, and its order of cells
  and engine chains, their clocks and its length must match the chain file.

``make views-negative`` gives each read-back one damaged copy, which must
fail it: a GDS with one standard cell emptied, a cluster GDS with one
standard cell drawn twice, an engine LEF without ``pix_valid``, an engine
Liberty with ``pix_valid`` renamed, an engine SPEF with one net renamed in
its name map, and an engine netlist with one flop cut out of chain 3.

The GDS read-back also compares every standard cell with the kit's GDS,
shape for shape in count. The merge had drawn every standard cell that both
levels use twice in the cluster's GDS, once from the kit and once from the
engine's GDS; it now keeps the first layout that fills a cell, and the old
GDS failed the comparison on 250 cells.

Outline and layers
------------------

The cluster is a rectangle of 889.920 x 296.460 um (3.00:1), which is
263,826 um2, exactly the specification's limit on die area. The outline is
derived in *Dillon-DBF design plan*, Floorplan, and has been fixed since
RTL freeze. Coordinates below are in um from the lower left corner in R0.

.. list-table::
   :header-rows: 1

   * - region
     - position (um)
   * - engines, 207.144 x 115.560 each
     - x = 17.280, 233.280, 449.280 and 665.280, y = 172.800, with 8.856 um
       channels between them
   * - north band, pixel port buffers
     - y = 288.360 to 296.460
   * - SRAM band, 16 SRAMs in eight pairs
     - y = 58.560 to 142.560
   * - writeback stages, BIST, AHB-Lite, TAP and scan logic
     - y = 0 to 58.560

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1 to M6
     - inside each engine, signals and the engine's grid
   * - M1 to M7
     - the top's cells, rails and signals (routing on M2 to M7); clock nets
       above the last buffer of a tree route on M6 and M7
   * - M7
     - the only layer on which the top's signals cross an engine, between
       power pairs every 2.176 um
   * - M8, M9
     - power only, in bundles under the bumps

The chip must not route signals over the cluster. Every layer up to M7
carries the cluster's own wiring, and M8 and M9 are power only, as the
specification requires.

Layout of the top
~~~~~~~~~~~~~~~~~

The top that sign-off judges is the one that ``make final-cluster`` lays out
from synthesis (Dillon-DBF run 29 record). The arbiter's registers are
placed between SRAM pairs 3 and 4, in a placement region 0.5 um clear of the
pairs' pin channels that also holds the logic ahead of them: the read
data's AND-OR trees and the write heads' multiplexers, taken as the cells
whose every load lies in the region, up to 12 levels deep. The region holds
them through detailed placement and is then released, so that clock and
repair buffers may stand beside them. With the registers alone in the
region, that logic filled the two pin channels beside it and global routing
overflowed there (98 edges on the repaired RTL), and the top did not close.
After the release, the clock tree stage's repair and legalization move some
registers into the pin channels (41 of 3,404 in run 29, up to 4.4 um past
the span), which the project's floorplan check lists as pending.

``make tap-eco-cluster TAP_ECO_BASE=DIR`` stays in the tree, outside the
default build and CI. It carries a change of the TAP's ``tck`` logic into a
routed top by a functional ECO, and it runs at commit ``e25e32a``, where run
27 used it on run 25's top. The top of later commits is laid out from
synthesis and does not need it.

Pins
----

Signal pins stand on three edges. The east edge has none. The counts below
are read from the pin section of the routed DEF of run 16.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 1,032
     - ``pix<e>_valid``, ``pix<e>_ready`` and ``pix<e>_data[255:0]``, 258
       for each engine, over that engine
   * - south
     - M5
     - 1,138
     - ``wb<e>_valid``, ``wb<e>_ready``, ``wb<e>_data[255:0]`` and
       ``wb<e>_pos[25:0]``, 284 for each engine, under that engine, and
       ``clk`` and ``rst_n`` at the centre
   * - west
     - M4
     - 114
     - AHB-Lite (91), TAP (5), ``test_mode``, ``scan_en``,
       ``scan_in[7:0]`` and ``scan_out[7:0]``
   * - east
     -
     - 0
     -

Each pin is a 24 x 84 nm shape at the die edge (84 x 24 nm on the west
edge). The pins of run 16 lie as follows.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span (um)
   * - ``pix0_``, ``pix1_``, ``pix2_``, ``pix3_``
     - north
     - x = 44.076 to 167.052, 261.420 to 384.780, 479.148 to 602.508 and
       696.684 to 820.236
   * - ``wb0_``, ``wb1_``, ``wb2_``, ``wb3_``
     - south
     - x = 68.844 to 179.724, 286.092 to 397.356, 504.492 to 615.084 and
       722.316 to 833.004
   * - ``clk``, ``rst_n``
     - south
     - x = 441.996 and 447.948
   * - ``scan_out[7:0]``
     - west
     - y = 19.308 to 19.980
   * - ``scan_in[7:0]``
     - west
     - y = 152.844 to 153.516
   * - ``test_mode``, ``tdi``, ``tdo``, ``tms``, ``tck``, ``trst_n``
     - west
     - y = 155.916 to 162.156
   * - 81 AHB-Lite pins and ``scan_en``
     - west
     - y = 168.204 to 184.140
   * - ``haddr[1:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``htrans[0]``
     - west
     - y = 0.780 to 1.644

The floorplan fixes a region for each group, and the pin placer chooses the
positions inside it in every run, so a later layout can move a pin within
its region but not out of it:

- ``pix<e>_`` over engine e, and ``wb<e>_`` under it
- ``clk`` and ``rst_n`` within 3 um of the die's middle (x = 444.960)
- ``scan_in`` within 20 um under the engines' lower edge, and ``scan_out``
  within 20 um of the south-west corner
- the other west pins anywhere on the west edge, which is why ten AHB-Lite
  address-phase pins of run 16 sit at the south-west corner

North and south pins keep 0.2 um clear of the M5 strap pairs. No LEF of the
cluster is written (see Hand-off views), so the chip takes the pins from the
final layout's DEF or GDS.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func, capture, bist, jtag
     - shift
     - relation
   * - ``clk``
     - 680.3 ps (1.47 GHz)
     - 10 ns
     -
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - asynchronous to ``clk``, except in shift, where the tester drives both
       alike
   * - ``tck``
     - 20 ns
     - 20 ns
     - asynchronous to both

The constraints carry 20 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the chip's jitter at the pins.

``clk`` enters at the south centre. A trunk of SLVT buffers takes it up to a
bar 10.8 um under the engines and ends in one leaf under each engine's
``clk`` pin. Each leaf drives its engine's pin and a column tree for the
top's registers nearest to it (*Dillon-DBF design plan*, Layers, clock and
power). ``hclk`` and ``tck`` enter on the west edge and have trees of their
own.

At the clock tree stage of run 16, on placement parasitics, the flow
balanced the engines against the top as below (ps from the ``clk`` port).
Each engine's insertion delay comes from its abstract, so these figures are
estimates.

.. list-table::
   :header-rows: 1

   * - corner
     - engines' ``clk`` pins
     - engine insertion
     - engines' registers, mean
     - top's registers, mean
   * - SS
     - 227.9 to 230.9
     - 162.6
     - 390.5 to 393.5
     - 381.9
   * - TT
     - not measured
     - 127.2
     - not measured
     - not measured
   * - FF
     - 151.7 to 154.4
     - 109.1
     - 260.8 to 263.5
     - 257.1

On the extracted wires of the ECO stage of run 16, the engines' registers
lie 0.9 to 4.5 ps after the top's mean at SS, and between 2.2 ps before
and 1.0 ps after it at FF. The plan aims at 6 ps after at SS and 4 ps after
at FF.

``make check-physical`` on run 16 read the arrivals at every register of the
flat cluster, with each engine's own netlist and parasitics. The chip sees
the ``clk`` rows as the cluster's insertion delay.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - limit (ps)
   * - ``clk``
     - SS
     - 74,346
     - 411.1
     - 501.6
     - 90.4
     - 120
   * - ``clk``
     - FF
     - 74,346
     - 285.4
     - 344.2
     - 58.7
     - 120
   * - ``clk`` in each engine
     - SS
     - 14,404
     - 430.9 to 434.7
     - 477.8 to 481.5
     - 46.9
     - 60
   * - ``clk`` in each engine
     - FF
     - 14,404
     - 297.2 to 300.5
     - 331.8 to 335.1
     - 34.6
     - 60
   * - ``hclk``
     - SS
     - 83
     - 48.3
     - 121.9
     - 73.6
     -
   * - ``hclk``
     - FF
     - 83
     - 30.2
     - 75.8
     - 45.6
     -
   * - ``tck``, rising edge
     - SS
     - 138
     - 263.2
     - 503.6
     - 240.4
     -
   * - ``tck``, rising edge
     - FF
     - 138
     - 177.0
     - 352.3
     - 175.3
     -

The earliest and latest ``clk`` registers are both the top's
(``u_clk_regs`` and the SRAM pair stage of pair 6). The skew limits apply to
``clk`` alone.

Sign-off's clocks check wants every port register within 34.0 ps (5% of
the period) of the mean clock arrival at every corner. Its whole run of the
engine on the build of run 16 read the engine alone, from its ``clk`` pin
with the constraints' port driver:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the registers (ps)
     - port registers, farthest from the mean (ps)
   * - SS
     - 180.8
     - 25.3
   * - TT
     - 138.2
     - 18.6
   * - FF
     - 116.8
     - 16.0

Its clock skew is 43.4 ps and its clock slew 30.0 ps at TT. At the top,
sign-off read the port registers up to 69.0 ps from the mean at SS on run
13. Its latency, skew and port figures for the top of run 16 are not
measured.

Port budgets
------------

Every port delay counts from the mean clock arrival at the cluster's
registers of its clock, through the sign-off command's helper. The chip
therefore sees each budget from the clock edge as it reaches that mean
register, which is the insertion delay above after the ``clk`` pin, and
must balance its own launch and capture clocks to it. The budget is the
outside share: the chip's launch register and wire up to an input pin, or
its wire and capture register from an output pin. Every port has a least
outside delay of 0 for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - func, capture, bist, jtag
     - shift
   * - ``pix<e>_valid``, ``pix<e>_data``
     - in
     - ``clk``
     - 442.2 ps (65%)
     - 6.5 ns
   * - ``pix<e>_ready``
     - out
     - ``clk``
     - 442.2 ps (65%)
     - 6.5 ns
   * - ``wb<e>_ready``
     - in
     - ``clk``
     - 306.1 ps (45%)
     - 4.5 ns
   * - ``wb<e>_valid``, ``wb<e>_data``, ``wb<e>_pos``
     - out
     - ``clk``
     - 306.1 ps (45%)
     - 4.5 ns
   * - AHB-Lite inputs, ``hresetn`` among them
     - in
     - ``hclk``
     - 800 ps (40% of 2 ns)
     - 4.0 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - 800 ps
     - 4.0 ns
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 8.0 ns (40%)
     - 8.0 ns
   * - ``tdo``
     - out
     - ``tck``, from the rising edge
     - 8.0 ns
     - 8.0 ns
   * - ``scan_in``
     - in
     - ``hclk``
     - 800 ps
     - 4.0 ns
   * - ``scan_out``
     - out
     - ``clk``
     - 272.1 ps (40%)
     - 4.0 ns
   * - ``test_mode``, ``scan_en``
     - in
     - ``clk``
     - 272.1 ps (40%)
     - 4.0 ns
   * - ``rst_n``
     - in
     -
     - 680.3 ps to the synchronizer, no hold check
     - the same
   * - ``trst_n``
     - in
     -
     - 2.0 ns to the TAP flops, no hold check
     - the same

The specification's limits give the first column's budgets for every mode.
In shift the constraints take the same shares of the 10 ns periods.

- ``scan_in`` is timed against ``hclk`` because every chain's head begins
  with ``hclk`` registers.
- ``tdo`` leaves on the falling edge of ``tck`` and is captured outside on
  the next rising edge, so its budget counts from the rising edge.
- ``test_mode`` and ``scan_en`` are held by case analysis in every mode, so
  no path from them is timed. They must be static in each mode, and
  ``scan_en`` must settle between the last shift edge and the capture edge.
- Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with
  5 fF in the constraints. A chip driver or load far from these needs the
  budgets checked again.

The pixel source (the reconstruction stage) has no slack to give, so its
port registers should be placed against the cluster's north edge, over the
engine that each port feeds. Each pixel port ends at a two-entry register
slice in the top, so ``pix<e>_ready`` comes from registers and the port
accepts up to two beats that its engine has not yet taken (*Dillon-DBF
interface*, Port slice). The writeback consumer keeps 45% of the period
and should be placed against the south edge, under its engine.

Resets
------

Every register outside the TAP resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. What a reset of one domain alone does at the
ports is given in *Dillon-DBF interface*, Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - at the pin
     - resets
     - the chip must
   * - ``rst_n``
     - asserted and released asynchronously, taken by a two-flop
       synchronizer and one register stage for each engine and its pixel
       port slice
     - every ``clk`` register
     - hold it low for at least eight ``clk`` rising edges with ``clk``
       running
   * - ``hresetn``
     - asserted at any time, released synchronously to ``hclk``
     - the AHB-Lite slave, ``CTRL`` and ``SCRATCH``
     - hold it low for at least two ``hclk`` rising edges
   * - ``trst_n``
     - asynchronous, clears the TAP flops directly
     - the TAP
     - hold it low in scan shift and capture, so that no pattern starts a
       BIST run

While the ``clk`` domain is in reset every ``pix<e>_ready`` and
``wb<e>_valid`` is low. The functional mode holds ``trst_n`` low as well,
and the TAP is timed only in the bist and jtag modes.

Power
-----

The cluster has one supply net, ``VDD``, and one ground net, ``VSS``. Power
enters from bumps at 50 um pitch per net, with the ``VSS`` bumps offset from
the ``VDD`` bumps by 25 um in x and in y. Each bump lands on a crossing of
an M9 and an M8 bundle of six 1.6 um straps, 16 um wide like the pad.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - pad centres (um)
     - M9 bundles
     - M8 bundles
   * - ``VDD``
     - 108 (18 columns, 6 rows)
     - x = 12.5 + 50 i, y = 12.5 + 50 j
     - 18, y = 4.5 to 270.5
     - 6, across the die
   * - ``VSS``
     - 102 (17 columns, 6 rows)
     - x = 37.5 + 50 i, y = 37.5 + 50 j
     - 17 and a partial bundle of four straps at the east edge, y = 29.5 to
       295.5
     - 6, across the die

A ``VSS`` pad in an 18th column would cross the east edge, so none is
placed there. ``signoff/dbf_cluster_bumps.toml`` lists the 18 feed points
under each pad on M9, from which sign-off counts the drop. The drop in the
package and the bumps is the chip's. The DEF's pin section shows each net
only where its rails and straps meet the die's side edges (M1, M2, M6 and
M8), and the chip connects through the bumps alone.

Static IR drop is limited to 3% per net at 1.25 times the worse load, which
is 2.4% at the simulated load. *Dillon-DBF design plan*, Other limits and
Power estimate for IR, gives 0.8% of it to the engine and 1.6% to the top,
because their drops add. Sign-off measured the following, with every macro
at the specification's power. The figures rest on the typical-only SRAM
views and, at the top, on each engine's power from its own run, so all are
estimates.

.. list-table::
   :header-rows: 1

   * - level and load
     - power
     - ``VDD``
     - ``VSS``
     - limit
     - run
   * - engine, filtering
     - 73.5 mW
     - 0.76% (4.80 mV)
     - 0.63% (3.94 mV)
     - 0.8%
     - run 9, repeated in run 13
   * - engine, filtering
     - 73.3 mW
     - 0.83% (5.25 mV)
     - 1.02% (6.43 mV)
     - 0.8%
     - run 16, engine whole sign-off
   * - engine, filtering
     - 72.9 mW
     - 0.666% (4.20 mV)
     - 0.622% (3.92 mV)
     - 0.8%
     - run 19, engine whole sign-off
   * - engine, BIST
     - 47.3 mW
     - 0.71% (4.49 mV)
     - 0.64% (4.01 mV)
     - 0.8%
     - run 9
   * - engine, BIST
     - 47.2 mW
     - 0.717% (4.51 mV)
     - 0.718% (4.52 mV)
     - 0.8%
     - run 19's build, power, ir and lvs alone
   * - cluster, filtering, before the M7 change
     - 390.8 mW
     - 2.52% (15.9 mV)
     - 2.69% (16.9 mV)
     - 1.6%
     - run 13, whole sign-off
   * - cluster, filtering
     - 388.4 mW
     - 1.65% (10.4 mV, in ``u_engine1``)
     - 1.37% (8.65 mV)
     - 1.6%
     - run 14
   * - cluster, BIST
     - 263.1 mW
     - 1.06% (6.71 mV)
     - 1.18% (7.40 mV)
     - 1.6%
     - run 14
   * - cluster, filtering, with the pixel slices and M8 bundles
     - not kept (the run was killed before its report)
     - 1.744% (11.0 mV, in the north band over ``u_engine1``)
     - 1.49% (9.39 mV)
     - 1.6%
     - run 19, whole sign-off
   * - cluster, filtering, with the north band feed
     - 397.9 mW
     - 1.48% (9.34 mV)
     - 1.38% (8.71 mV)
     - 1.6%
     - run 20, whole sign-off
   * - cluster, filtering, with the north band's clock flavors
     - 397.6 mW
     - 1.49% (9.36 mV)
     - 1.30% (8.17 mV)
     - 1.6%
     - run 21, whole sign-off
   * - cluster, filtering, repaired RTL
     - 383.4 mW
     - 1.35% (8.53 mV, a band 1 clock buffer in the north band)
     - 1.36% (8.60 mV)
     - 1.6%
     - run 25
   * - cluster, BIST, repaired RTL
     - 260.2 mW
     - 1.01% (6.36 mV)
     - 1.11% (6.98 mV)
     - 1.6%
     - run 25

At 0.63 V the filtering load of run 13 is about 620 mA, or 5.7 mA for each
``VDD`` bump on average (estimate). The run 14 figures come from power and
ir runs that counted each engine at its own power. ``make ir-cluster-filter``
and ``make ir-cluster-bist`` now run the engine's check with LVS, so that
the top counts each engine at its own run's power.

Test access
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``test_mode``
     - ``scan_en``
     - ``trst_n``
     - timed
   * - func
     - 680.3 ps
     - 2 ns
     - 0
     - 0
     - 0
     - mission paths
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1
     - 0
     - chains and lockup latches, hold at SS and FF
   * - capture
     - 680.3 ps
     - 2 ns
     - 1
     - 0
     - 0
     - at-speed capture
   * - bist
     - 680.3 ps
     - 2 ns
     - 0
     - 0
     - free
     - BIST paths, with the BIST selects held
   * - jtag
     - 680.3 ps
     - 2 ns
     - 0
     - 0
     - free
     - the TAP and its crossings

``tck`` is 20 ns in every mode.

The cluster has 8 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``,
shifted at 100 MHz. Each runs through a head segment of the top, chain k of
engines 0 to 3 and a tail segment, with a lockup latch at each of the five
partition crossings and where a top segment passes between ``hclk`` and
``clk`` registers. The scan chain definition files of the hand-off views
give every chain in full.

.. list-table::
   :header-rows: 1

   * - item
     - run 16
   * - flops in a chain
     - 9,303 to 9,304 (0.01% apart)
   * - head segment
     - 318 or 319 cells
   * - each engine's chain
     - 1,800 or 1,801 flops
   * - tail segment
     - 1,785 to 1,790 cells
   * - shift time per load at 100 MHz
     - 93.0 us

The TAP is IEEE 1149.1 with a 4-bit instruction register, and it joins the
chip's JTAG chain between ``tdi`` and ``tdo``. ``tdo`` is always driven, so
the chain needs no output enable from the cluster. The instructions
(IDCODE, BYPASS, BIST_CTRL and BIST_STATUS), their data registers and the
BIST run sequence are given in *Dillon-DBF interface*, TAP. The IDCODE
manufacturer field reads 0 until the chip assigns one. The TAP is on no
scan chain.

Not signed off
--------------

The engine is signed off on the build that a clean checkout makes: its
whole sign-off in run 29 gave SIGNOFF PASS with setup +13.1 ps at SS and
hold +8.6 ps at FF in every mode, and IR drop of 0.548% on VDD and 0.530%
on VSS at the filtering load, and its power and IR under the BIST load
pass (0.662% on VDD, 0.700% on VSS at 44.57 mW). The cluster is not signed
off. Its whole sign-off on run 29's build ends SIGNOFF OPEN: every check
passes but the mutants, whose row in the pending list starts with
``tool:`` (Dillon-DBF run 29 record). Its power and IR under the BIST load
pass (0.897% on VDD, 1.027% on VSS at 258.0 mW). The items below stay
open, each with its figure.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - cluster mutants caught
     - 25 of 30, or 25 of 28 without the two survivors that the project's
       proofs show change no output (sign-off does not try them on a
       design of this size)
     - 26 of 30
     - runs 26 and 29
   * - flat setup at SS
     - -14.7 ps inside each engine, where the top's sign-off passes
     - 0
     - run 29's build, project check
   * - flat hold at SS
     - -1.3 ps at a pixel input register of slice 0, where the top's
       sign-off passes
     - 0
     - run 29's build, project check
   * - arbiter registers clear of the SRAM pin channels
     - 41 of 3,404 up to 4.4 um into the pin channels, moved by the clock
       tree stage
     - none
     - run 29's build, project check

Run 20 closed the TAP reset's recovery (a reset tree, 0.44 ns from the pin
in the flow's timer against 2 ns), the slew at the reset synchronizer's scan
input, the clock slew at TT and the IR drop at the filtering load. Run 21
closed the top's timing: its flow now times the routed wires on the
extraction that sign-off runs, and the north band's clock chains aim the
band's registers later than the top's mean at SS and earlier at FF (since
run 25, 12 ps and 10 ps, over RVT band trees, with the pixel inputs' cells
sized for the window in the ECO). Its ``--record``
renewed the top's record figures, and run 29's renewed them on the
build that a clean checkout makes (Dillon-DBF run 29 record). The pixel
ports' budgets hold only with those band clocks: a chip that moves the
clock entry or reloads the north band must time them again.

The pixel inputs now enter a register slice in the north band (run 18),
so the pixel budget of 442 ps ends at a top register, and the engines'
pixel pins are timed from register to register with at least 286 ps of
setup slack at SS. The router leaves no fault on either level, and on run
29's top sign-off's routing check finds none.
