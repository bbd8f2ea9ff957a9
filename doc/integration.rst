Integration notes
=================

``dbf_cluster`` is placed in the chip once per encoder core, four times in
all, as a hard block with its own power grid up to M9. It contains four
placements of the hardened ``dbf_engine`` and the top logic and SRAMs of the
spine. Ports, registers and formats are specified in *Dillon-DBF interface*, and
the design in *Dillon-DBF design plan*.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - level
     - per
     - note
   * - GDS
     - ``dbf_cluster``
     -
     - engines merged in
   * - LEF
     - ``dbf_cluster``, ``dbf_engine``
     -
     - the engine's abstract is for reference inside the cluster
   * - Liberty
     - ``dbf_cluster``, ``dbf_engine``
     - corner (SS, FF, TT)
     - one corner a session
   * - Verilog netlist
     - ``dbf_cluster``, ``dbf_engine``
     -
     - final, with scan stitched
   * - SPEF
     - ``dbf_cluster``, ``dbf_engine``
     - corner
     - the engine's to be read under each engine instance
   * - SDC
     - ``dbf_cluster``
     - mode (func, shift, capture, bist, jtag)
     - ``dbf_engine`` has the first four
   * - scan chain definition
     - ``dbf_cluster``, ``dbf_engine``
     -
     - ``build/<level>/scan_chains.json``
   * - TAP instruction list
     - ``dbf_cluster``
     -
     - the TAP section of *Dillon-DBF interface*

The engine's abstract is a LEF and one Liberty view per corner. Each Liberty
view is written in a session with its corner alone, so that it keeps its own
clock-to-output times. The views are written from the engine's functional
SDC without ``set_driving_cell``, because the port's driver would otherwise
be counted into every arc. The scan enable is left free in that SDC, so the
views keep the arcs to the chain ends, which the cluster's modes hold at the
engine's pins. Until the engine is routed, the views rest on parasitics
estimated from placement.

The scan chain definition is a JSON file that lists every chain with its scan
input and output ports, its flop and lockup latch counts, and its cells in
shift order from the scan input. At the cluster, an engine's part of a chain
is named by instance and engine chain, and its cells are listed in the
engine's own file.

The SRAM views are typical only (0.7 V, 25 C). Every timing figure of the
Liberty views that rests on them carries a 10% derate and is an estimate.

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
