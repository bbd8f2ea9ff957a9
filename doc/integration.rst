Integration notes
=================

``dbf_cluster`` is placed in the chip once per encoder core, four times in
all, as a hard block with its own power grid up to M9. It contains four
placements of the hardened ``dbf_engine`` and the top logic and SRAMs of the
spine. Ports, registers and formats are specified in *Dillon-DBF interface*, and
the design in *Dillon-DBF design plan*.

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
fail it: a GDS with one standard cell emptied, an engine LEF without
``pix_valid``, an engine Liberty with ``pix_valid`` renamed, an engine SPEF
with one net renamed in its name map, and an engine netlist with one flop cut
out of chain 3.

The cluster's GDS carries the layout of every standard cell that both levels
use twice, once from the kit and once from the engine's GDS, as identical
shapes in one cell. The read-back does not compare shapes, so it does not
catch this.

Placement on the chip
---------------------

- The outline is a 3:1 rectangle. Run 1 placed it at 967.680 x 322.380 um
  with four filter units. It is recomputed from the two-unit netlist in
  run 2 and fixed at RTL freeze.
- The pixel ports ``pix<e>_`` are on the north edge, each group over its
  engine.
- The writeback ports ``wb<e>_`` are on the south edge, each group under its
  engine, with ``clk`` and ``rst_n`` at the south centre.
- The AHB-Lite, TAP and scan ports are on the west edge. The east edge has no
  signal pin.
- Signal pins are on M5 on the north and south edges and on M4 on the west
  edge. The cluster routes signals on M1 to M7, and the chip may route over it
  only on M8 and M9, which carry power.
- Power enters from bumps at 50 um pitch per rail, the VDD and VSS grids
  offset by 25 um, on the cluster's M9 and M8 straps, which are as wide as the
  bump pads. The chip's bumps must land on those straps. The cluster's IR
  budget is counted from the bumps, so the package and bump drop is the
  chip's.
- The reconstruction stage that drives the pixel ports sits across the core
  and keeps 65% of the period outside, so it should be placed against the
  north edge. The writeback consumer keeps 45% and should be placed against
  the south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - the chip provides
   * - ``clk``
     - 680.3 ps (1.47 GHz) in func, capture, bist and jtag, 10 ns in shift
   * - ``hclk``
     - 2.0 ns, 10 ns in shift, asynchronous to ``clk``
   * - ``tck``
     - 20 ns, asynchronous to both
   * - ``rst_n``
     - asynchronous assertion and release, held low for at least eight
       ``clk`` edges with ``clk`` running
   * - ``hresetn``
     - asserted at any time, released synchronously to ``hclk``, held low
       for at least two ``hclk`` rising edges
   * - ``trst_n``
     - asynchronous, low in scan test so that no pattern starts a BIST run
   * - ``test_mode``
     - static, 1 in shift and capture
   * - ``scan_en``
     - 1 in shift, 0 in capture, timed on ``clk``

The hold times above come from the synchronizers. ``rst_n`` reaches every
engine flop through at most four register stages. ``hresetn`` is sampled by
two flops and acts only once both hold 0, while its release acts after one.

Every ``pix<e>_ready`` is low while the ``clk`` domain is in reset. After
``rst_n`` rises, ``pix<e>_ready`` rises about three cycles after the
engine's own reset falls, within eight ``clk`` edges of the rise of
``rst_n``, and a header presented then is accepted.

Scan and TAP
------------

The cluster has 8 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Each
holds a head segment, chain k of the four engines and a tail segment, with a
lockup latch at every partition crossing. Chains are balanced within 2%.
Every scan flop shifts out of QN, so each flop inverts the data, and the
definition file lists the cells of each chain in shift order for the pattern
tools. The TAP is not on any chain.

The TAP is IEEE 1149.1 with a 4-bit instruction register, and it joins the
chip's JTAG chain between ``tdi`` and ``tdo``. Its instructions and data
registers (IDCODE, BYPASS, BIST_CTRL and BIST_STATUS) and the BIST run
sequence are given in *Dillon-DBF interface*. A BIST run leaves the block stores
and the above-row store undefined, so a new picture must follow it.

Still open
----------

- The outline of run 1 (967.680 x 322.380 um) came from the four-unit
  netlists. Run 2 recomputes it from the two-unit netlist, and it is fixed
  at RTL freeze. The pin layers used in run 1 are fixed with it.
- Each engine has two filter units, which the ID register reports. Synthesis
  gives 55,233 cells per engine (commit ``f46b67a``) and 48,027 at the top
  (commit ``27d4082``), about 269,000 for the cluster. The placed count comes
  from run 2.
- The first synthesized power estimate (four units, random activity, no clock
  tree) is 0.158 W per engine and 0.090 W for the top. The split of the IR
  limit between the levels is checked again with the workload's activity
  before the grid is final.
- Run 1 stitched 8 cluster chains of 8,186 to 8,187 flops, about 82 us of
  shift per pattern at 100 MHz. The two-unit chains are shorter, and run 2
  gives their lengths.
- The IDCODE manufacturer field is 0 until the chip assigns one.
- No level is signed off yet. The sign-off status of each level and mode is
  recorded with the runs.
