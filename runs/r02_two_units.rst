Run 2: two filter units, packed SRAM band, gated chain ends
===========================================================

The two-unit netlists (RTL as of commit ``21c22bb``) went through the whole
placement flow of commit ``97f3a17`` at both levels. The outline was derived
again from the new engine area (see the floorplan section of the design plan).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, dbf_engine
     - run 2, dbf_engine
     - run 1, dbf_cluster
     - run 2, dbf_cluster
   * - synthesized cells
     - 71,515
     - 56,255 (13,364 registers)
     - 52,792
     - 55,917 (16,462 registers)
   * - outline (um)
     - 227.7 x 115.6
     - 200.4 x 115.6
     - 967.7 x 322.4
     - 838.1 x 279.2
   * - placed WNS / TNS at SS (ps)
     - -304.4 / -113,990
     - +12.3 / 0
     - -397.4 / -834,794
     - -54.5 / -2,003
   * - placed instances
     - not recorded
     - 66,852
     - not recorded
     - 119,461
   * - utilization
     - 60.4%
     - 60.2%
     - not judged
     - 56% of the top's free area
   * - SLVT share
     - 12.4%
     - 11.3%
     - 0.2%
     - 7.0%

Engine
------

The engine meets the period after placement. The slowest endpoints are the
output stage's writeback claims and the filter's first stage, both with about
12 ps to spare::

  u_output.pending_context[0]          +12.28
  g_unit[1].u_filter.f1_over[0][0]     +12.29

Synthesis still reports the engine 278 ps short. Its estimate takes wires by
fan-out before any repair, and the timed placement and repair close that gap
with 11.3% SLVT cells.

Cluster
-------

The register stage at each SRAM pair and the packed SRAM band removed the
die-crossing paths of run 1. What remains is logic inside the arbiter and the
picture barrier, and the writeback outputs::

  u_above_store.u_arbiter.reserved[0]  -54.48  from reserved[5]
  u_picture_barrier.picture_done       -53.69  from gen_spine[2].u_wr_slice
  wb2_data[196] (output)               -39.1   146 um from u_wb_skid2

Timed global placement added 41% to the top's cell area, nearly all of it
buffers on the long spine buses (33,204 BUFx3 in the placed top). The chain
end gates take the falling-edge lockup latches out of the scan_out budget
that run 1 missed by 18 to 70 ps.

Not checked in this run: clock trees, routing, hold and IR drop. The
floorplan check passed at both levels.

The layout pictures in runs/ show the latest run (run 3).
