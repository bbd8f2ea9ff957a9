Run 1: first placement of both levels
=====================================

The first full-size netlists (``FILTER_UNITS`` = 4, RTL as of commit
``afeb562``) went through synthesis, floorplan, power grid, scan flop swap,
global placement, scan stitching and detailed placement at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - dbf_engine
     - dbf_cluster
   * - synthesized cells
     - 71,515 (13,778 flops, 1,002 clock gates)
     - 52,792 top cells, engines as boxes
   * - outline
     - 227.7 x 115.6 um
     - 967.7 x 322.4 um (3.00:1)
   * - utilization
     - 58.0% at floorplan, 60.4% placed
     - not judged at the top
   * - placed WNS / TNS at SS
     - -304.4 ps / -113,990 ps
     - -397.4 ps / -834,794 ps
   * - SLVT share
     - 12.4%
     - 0.2%
   * - scan chains
     - 8 x 1,722 to 1,723 flops, 0.06% apart
     - 8 x 8,186 to 8,187 flops, 0.01% apart

Engine
------

Three causes account for the worst paths::

  pix_ready (output)                          -329.67  from rst (input), 2 gates
  g_unit[2].u_filter.out_p[86]                -310.10  16 gates, 818 ps of logic
  u_input.context_valid -> u_scoreboard.selected  -246  24 gates

- ``rst`` reached ``pix_ready`` and three other handshake outputs through
  logic. With 50% of the period on the input and 72% on the output, such a
  path can never fit, and synthesis then relaxed the whole clock, so even the
  filter units came out as slow adders.
- The scoreboard's selection read every context of a row slot through a 16:1
  mux in the issue cycle.
- ``wb_ready`` drove the output FIFO's pop logic.

The fix is in the RTL: registered resets for the internal logic, a two-entry
output stage that ``wb_ready`` alone enables, and selection state prepared in
the cycles before a row slot's turn.

Cluster
-------

The central above-row arbiter feeds all 16 SRAMs, which stand in eight pairs
along a 968 um spine::

  u_above_store.u_arbiter.rsp_entry[321]      -397.4   567 um, 16 buffers
  gen_macro[0].u_sram.u_macro/wd_in[14]       -363.9   701 um, 20 buffers
  u_picture_barrier.pic_id[3]                 -331.0   from u_engine3, 567 um

A 680 ps cycle carries about 350 um of repeated wire at SS, so these paths need
a register stage near each SRAM pair and near each engine's status pins. The
cluster also showed 4,894 global-route edges over the adjusted capacity before
the gap between the engines and the SRAM band was widened to 30 um.

Decisions
---------

- ``FILTER_UNITS`` is set to 2. Four units gave 71,515 to 75,575 engine cells
  and 52,792 top cells, so two units bring the cluster nearest the
  requirement's 285,000 placed instances, and two units still meet the
  throughput requirement of 32 cycles per MB (24.05 in the engine bench at
  this commit).
- The top's store gets a register stage at each SRAM pair.

Not checked in this run: clock tree, routing, hold, IR drop and every sign-off
check beyond the early ones (which passed at both levels).
