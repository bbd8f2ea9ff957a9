Run 3: retimed arbiter and drain barrier, both levels met at placement
======================================================================

The RTL of commit ``e92a448`` went through the placement flow at both levels.
It brings the top's retimed arbiter, the drain barrier that reads the spine
through two registers, and the engine FIFO's per-entry read.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2, dbf_engine
     - run 3, dbf_engine
     - run 2, dbf_cluster
     - run 3, dbf_cluster
   * - synthesized cells
     - 56,255
     - 56,328 (13,364 registers)
     - 55,917
     - 50,929 (16,617 registers)
   * - placed instances
     - 66,852
     - 67,265
     - 119,461
     - 111,654
   * - placed WNS / TNS at SS (ps)
     - +12.3 / 0
     - +11.5 / 0
     - -54.5 / -2,003
     - +22.2 / 0
   * - SLVT share
     - 11.3%
     - 10.7%
     - 7.0%
     - 9.9%

The cluster counts 4 x 67,265 + 111,654 = 380,714 placed instances, against
276,241 synthesized cells.

Causes and fixes
----------------

- The arbiter's reservation count sat in the loop from one read grant to the
  next. A registered request per engine now carries the room check, and each
  grant is one AND of one-hot terms.
- The write grant crossed the spine to the write queues in the same cycle.
  The queues now take it as a pop one cycle late, from a copy beside them.
- The drain barrier read every spine slice's idle flag directly. Idle is now
  reduced in two registered steps.

The slowest top endpoints are now the above-row collars' BIST compare and the
arbiter's write data::

  u_above_store.gen_macro[6].u_sram.fail_flag    +22.23
  u_above_store.u_arbiter.issue_wdata[401]       +24.24

Placement of the same top RTL against the engine views of an earlier engine
placement gave -29.2 ps, with engine 0's response stage placed 380 um from
its pin. The figure therefore moves by tens of picoseconds with the engine's
views and the placer's start, and the margin is not yet one that the clock
tree and routing can be trusted to keep.

Not checked in this run: clock trees, routing, hold and IR drop. The
floorplan check passed at both levels, and the early sign-off checks passed
at both levels on the run 2 layouts.

.. image:: dbf_cluster_placed.png
   :alt: run 3, dbf_cluster placed

.. image:: dbf_engine_placed.png
   :alt: run 3, dbf_engine placed
