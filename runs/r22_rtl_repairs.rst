Run 22: both levels laid out again after the RTL repairs
========================================================

Run 22 is the CI script on a clean clone of commit ``1c1934c``, with an
empty build folder and an empty home, at 8 layout threads. It rebuilt both
levels from synthesis through routing, the ECO and GDS, after these RTL
repairs:

- the AHB slave leaves reset at the first edge that samples ``hresetn``
  high, so a transfer in the first ``hclk`` cycle after release lands
  (it was answered OKAY and dropped);
- the two-entry queues drop ``out_valid`` with their reset, so
  ``wb<e>_valid`` is low from the third edge that samples ``rst_n`` low
  (it stayed high for one more edge, and a beat could leave);
- the picture barrier waits for the writeback stages to empty (a picture
  was counted finished, and its ``pic_id`` free, while two pairs still
  waited at a ``wb<e>_`` port);
- the BIST start is a level request whose acknowledge follows ``done``'s
  clear, and the TAP ends its pending start on that acknowledge (``done``
  was never reported when ``tck`` paused across the run); the start
  synchronizer follows the request through a ``clk`` reset (a start just
  after ``rst_n`` was dropped); a start during a run restarts every
  sequencer and flag (two runs were mixed);
- the engine's above client keeps one read request per context and lets a
  read out only while its eight-entry response FIFO has room for all its
  beats (a header waited for the read path, and response beats were
  refused).

The runs below were made on this machine while other work shared its
cores, so their times are long.

Engine
------

Flow gate on the ECO's database::

  PASS slack: worst setup/func/ss 10.5, setup/func/ff 86.4, hold/func/ss 18.8, hold/func/ff 7.2, ...
  PASS drc: 0 violations in build/dbf_engine/reports/eco_route_drc.rpt

Whole sign-off on the same build, from a separate clone of the same commit
(so the lock check had nothing to compare)::

  SIGNOFF FAIL dbf_engine (not signed off): 26 passed; failed: goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL  goals        1 of 2 items passed
          fail die_area_um2: 24836 (at most 24013)
  FAIL  record       13 of 21 items passed
          fail bench_window_from_ns: 1907.6, recorded as 1574.9 (within 31.5)
          fail cell_area_um2: 11433, recorded as 10937 (within 219)

Slack, electrical, clocks, power, IR, DRC, LVS, equivalence, mutants and
coverage pass. Against run 19 (the engine's layout before the repairs):

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 22
   * - setup at SS, every mode but shift (ps)
     - +7.2
     - +14.2
   * - hold at FF (ps)
     - +7.6
     - +7.1
   * - cell area (um2)
     - 10,937
     - 11,433
   * - die (um)
     - 207.792 x 115.560
     - 214.920 x 115.560
   * - IR drop, filtering load (VDD)
     - 0.666%
     - 0.620%
   * - power, filtering load (mW)
     - 72.93
     - 73.85
   * - clock skew (ps)
     - 42.7
     - 43.8
   * - clock slew (ps)
     - 32.1
     - 38.5
   * - mutants (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - registers
     - not read
     - 15,497

The die grew because the above client's 16 request entries and eight
response entries add about 1,070 flops, and the floorplan widens the die to
keep its utilization. The outline's area is the specification's, so the
engine is not signed off on this layout. Storing only the context number
in each request entry, and reading the row and column from the context
table, would take back about 280 flops; it has not been tried.

Cluster
-------

The top's ECO ends short of timing on the sign-off extractor's result. Its
last report (``reports/eco_open_2.rpt``)::

  worst slack max -12.8
  tns max -610.3
  worst slack min -3.4
  u_bist_ctrl.done$_SDFF_PP0_/D                      1081.2 1094.0  -12.8 (VIOLATED)
  gen_pixel[0].u_slice.out_data[223]$_DFFE_PP_/D     1066.3 1078.9  -12.5 (VIOLATED)
  u_clk_regs.clk_rdata[4]$_DFFE_PP_/D                1054.1 1066.6  -12.5 (VIOLATED)

The flow gate read the same in every mode, with one router fault::

  FAIL slack: setup/func/ss -12.8, hold/func/ff -3.5, ... setup/jtag/ss -12.8, hold/jtag/ff -3.5
  FAIL drc: 1 violations in build/dbf_cluster/reports/eco_route_drc.rpt (Metal Spacing 1)

The fault is M4 spacing between one top net and the abstract of
``u_engine3``. Both stand in the pending list, and the gate passes with
them. Run 21's top met setup by +2.0 ps and hold by +1.0 ps in the gate.
Two causes are seen, and neither has been worked on yet:

- The engines are 7.1 um wider, so the columns under them move and the
  north band's clock aims no longer fit the pixel slices of engine 0.
- ``done`` now takes the two start terms of the restart.

Each of the ECO's repair rounds on the sign-off extraction was undone,
because it cost more slack or hold than it won. The flow's slack and the
top's sign-off slack stand in the pending list.

Not run
-------

- The cluster's whole sign-off and its power and IR under the BIST load
  were not run on this layout.
- The engine's power and IR under the BIST load were not run either.
- At four filter units the engine bench measures 19.98, 20.90, 20.90 and
  21.38 cycles per MB on engines 0 to 3 against 20; those runs stay as
  listed misses.
