Runs
====

One row per level and run. WNS and TNS are setup at SS from the flow's own
timing of the placed database, with the functional SDC. Hold, overflow and DRC
counts are filled in once the flow reaches the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 1
     - afeb562
     - dbf_engine
     - detailed placement
     - -304.4
     - -113,990
     - not run
     - 51 edges (trial global route)
     - not run
     - 10,370 (synthesis) + 1,004 (scan swap)
   * - 1
     - afeb562
     - dbf_cluster
     - detailed placement
     - -397.4
     - -834,794
     - not run
     - 4,894 edges (trial global route)
     - not run
     - top only; engines as blocks
   * - 2
     - 21c22bb
     - dbf_engine
     - detailed placement
     - +12.3
     - 0
     - not run
     - not run
     - not run
     - 8,588 (synthesis) + 974 (scan swap)
   * - 2
     - 21c22bb
     - dbf_cluster
     - detailed placement
     - -54.5
     - -2,003
     - not run
     - not run
     - not run
     - top only; engines as blocks
   * - 3
     - e92a448
     - dbf_engine
     - detailed placement
     - +11.5
     - 0
     - not run
     - not run
     - not run
     - 13,982 placed
   * - 3
     - e92a448
     - dbf_cluster
     - detailed placement
     - +22.2
     - 0
     - not run
     - not run
     - not run
     - top only; engines as blocks
   * - 4
     - e99f59c
     - dbf_engine
     - ECO on the routed layout, GDS
     - -7.0
     - -286
     - -5.0
     - 0
     - 0
     - 63% utilization
   * - 5
     - aceac74
     - dbf_engine
     - ECO on the routed layout, GDS
     - -20.2
     - -1,944
     - -9.8
     - 48 congested gcells after repair
     - 0
     - 15,223, 63% utilization
   * - 7
     - c266cc4
     - dbf_engine
     - ECO on the routed layout, GDS, whole sign-off
     - -12.8 (sign-off, SS)
     - -27.7 (sign-off, SS)
     - +0.9 (sign-off, FF)
     - 0
     - 0 (sign-off's deck and router check)
     - 11,321, 63.2% utilization
   * - 8
     - ebc0d23
     - dbf_engine
     - ECO on the routed layout, GDS
     - +0.1
     - 0
     - -1.5 (FF)
     - 67 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 15,318, 64% utilization
   * - 8
     - ebc0d23
     - dbf_cluster
     - global route, stopped with overflow
     - -9.9 (tree)
     - -671 (tree)
     - -17.9 (tree)
     - 9,487 tracks on 7,723 gcell edges
     - not run
     - top only, 51% utilization
   * - 9
     - 7833dd7
     - dbf_engine
     - ECO on the routed layout, GDS, whole sign-off
     - +3.5 (sign-off, SS)
     - 0 (sign-off, SS)
     - +0.5 (sign-off, FF)
     - 190 gcell edges over the adjusted capacity, all routed clean
     - 0
     - 15,129, 63.0% utilization

   * - 10
     - 7833dd7
     - dbf_cluster
     - ECO on the routed layout, GDS
     - -34.9 (flow, SS)
     - -23,903 (flow, SS)
     - -54.6 (SS), -56.2 (FF), pixel pins
     - 124 to 245 tracks after global routing
     - 4 (router, M5 spacing)
     - 136,520 top, 52% utilization
   * - 11
     - 7833dd7
     - dbf_cluster
     - ECO on the routed layout, GDS
     - +3.4 (flow, SS)
     - 0 (flow, SS)
     - -21.5 (SS), -37.5 (FF), pixel pins; sign-off -30.5 (SS), -43.3 (FF)
     - 81 tracks after global routing
     - 4 (router, M5 spacing)
     - 136,013 top, 52% utilization
   * - 13
     - 7833dd7
     - dbf_engine
     - ECO on the routed layout, GDS, whole sign-off
     - +3.5 (sign-off, SS)
     - 0 (sign-off, SS)
     - +0.5 (sign-off, FF)
     - as run 9
     - 0
     - 11,278, 63.0% utilization
   * - 13
     - 7833dd7
     - dbf_cluster
     - ECO on the routed layout, GDS, whole sign-off
     - +4.9 (sign-off, SS)
     - 0 (sign-off, SS)
     - -36.9 (SS), -49.8 (FF), pixel pins (sign-off)
     - 81 tracks after global routing
     - 0 judged (sign-off); 4 (router, M5 spacing)
     - 17,119 top, 51.6% utilization
   * - 14
     - 7833dd7
     - dbf_cluster
     - ECO on the routed layout, GDS, power and ir
     - +0.1 (flow ECO, SS)
     - 0 (flow ECO, SS)
     - -7.7 (SS), -34.4 (FF), pixel pins (flow ECO)
     - 167 tracks after global routing, none over the engines
     - 4 (router, M5 spacing); deck not run
     - 51.4% utilization
   * - 15
     - 7833dd7
     - dbf_engine
     - ECO on the routed layout, GDS, whole sign-off
     - +10.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - +7.4 (sign-off, FF)
     - 144 gcell edges over the adjusted capacity, all routed clean
     - 0
     - 14,788 (flow), 61.6% utilization
   * - 16
     - 7833dd7
     - dbf_engine
     - ECO on the routed layout, GDS, whole sign-off
     - +10.4 (sign-off, SS)
     - 0 (sign-off, SS)
     - +7.4 (sign-off, FF)
     - as run 15 (the same engine)
     - 0 (router and sign-off)
     - 10,937 cells (62% utilization routed, 60.0% placed)
   * - 16
     - 7833dd7
     - dbf_cluster
     - ECO on the routed layout, GDS, whole sign-off
     - -7.8 (flow ECO, SS)
     - -343.3 (flow ECO, SS)
     - +0.1 (flow ECO, FF)
     - 138 tracks after global routing and repair
     - 12 (router, M5 spacing at engine pins)
     - 15,474 top, 51% utilization
   * - 17
     - 7833dd7
     - dbf_engine
     - ECO on the routed layout, GDS, whole sign-off
     - +7.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +7.6 (sign-off, FF)
     - as run 15 (the same engine)
     - 0 (router and sign-off)
     - 10,924
   * - 17
     - 7833dd7
     - dbf_cluster
     - ECO on the routed layout, GDS; sign-off killed for lack of memory
     - -21.3 (flow ECO, SS)
     - -2,165.2 (flow ECO, SS)
     - -2.1 (flow ECO, FF)
     - not read
     - 12 (router, M5 spacing at engine pins)
     - not read
   * - 18
     - 5738aeb
     - dbf_cluster
     - ECO on the routed layout, GDS (variant E, flow of ``3641f55``)
     - -0.4 (flow ECO, SS)
     - -0.6 (flow ECO, SS)
     - +0.6 (flow ECO, FF)
     - not read
     - 0 (router)
     - 18,020 top
   * - 19
     - 5738aeb
     - dbf_engine
     - clean checkout to GDS, whole sign-off (SIGNOFF PASS)
     - +7.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +7.6 (sign-off, FF)
     - as run 15
     - 0 (router and sign-off)
     - 10,924
   * - 19
     - 5738aeb
     - dbf_cluster
     - clean checkout to GDS, whole sign-off killed after 25 checks
     - -3.0 (sign-off, SS)
     - -53.8 (sign-off, SS, data; trst_n recovery apart)
     - -2.0 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 18,020 top
   * - 22
     - 54f1d1a
     - dbf_engine
     - clean clone to GDS (CI script), whole sign-off (fails goals and record)
     - +14.2 (sign-off, SS)
     - 0 (sign-off, SS)
     - +7.1 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 11,433
   * - 22
     - 54f1d1a
     - dbf_cluster
     - clean clone to GDS (CI script); sign-off not run
     - -12.8 (flow ECO, SS, sign-off extraction)
     - -610.3 (flow ECO, SS)
     - -3.4 (flow ECO)
     - not read
     - not read
     - not read
   * - 23
     - 7aef471
     - dbf_cluster
     - top from synthesis to GDS with run 22's engine; sign-off without drc, bench, coverage, mutants and gate-level runs
     - -6.4 (flow ECO, SS, sign-off extraction)
     - -111.7 (flow ECO, SS)
     - +1.8 (flow ECO)
     - not read
     - 1 (router)
     - not read
   * - 24
     - 8335b4e
     - dbf_engine
     - synthesis to GDS twice (the second with the scan enable repaired in the ECO, flow of ``fe47cb1``); whole sign-off of each, the second SIGNOFF PASS
     - +13.1 (sign-off, SS)
     - 0 (sign-off, SS)
     - +8.6 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 11,125
   * - 24
     - 8335b4e
     - dbf_cluster
     - top from synthesis to GDS on the first engine build, flow of ``541114b``; sign-off of power, IR, slack and electrical
     - -10.4 (flow ECO, SS, sign-off extraction)
     - -199.0 (flow ECO, SS)
     - +0.6 (flow ECO)
     - not read
     - 0 (router)
     - not read
   * - 25
     - b7d91dc
     - dbf_engine
     - run 24's layout (same netlist and DEF); whole sign-off on the TAP repair's RTL and bench, SIGNOFF PASS, and power and IR under the BIST load
     - +13.1 (sign-off, SS)
     - 0 (sign-off, SS)
     - +8.6 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 11,125
   * - 25
     - b7d91dc
     - dbf_cluster
     - top from synthesis to GDS in three builds (band trees in RVT, band aims, window sizing and reset tree, flow of ``ff64de3``); sign-off's timing, power and IR checks
     - +2.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.0 (sign-off, TT)
     - not read
     - 0 (router)
     - not read
   * - 26
     - b7d91dc
     - dbf_cluster
     - run 25's top (same DEF and GDS); whole sign-off with ``--record``: 28 checks pass, mutants open (25 of 30), record failed on its stale pending row
     - +2.0 (sign-off, SS)
     - 0 (sign-off, SS)
     - +2.0 (sign-off, TT)
     - not read
     - 0 (router and sign-off)
     - 17,351 (sign-off)
   * - 27
     - ee1af64
     - dbf_engine
     - run 24's layout (same netlist and DEF); whole sign-off on the TAP repair's RTL and bench (tree of ``8129193``), SIGNOFF PASS
     - +13.1 (sign-off, SS)
     - 0 (sign-off, SS)
     - +8.6 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 11,126
   * - 27
     - ee1af64
     - dbf_cluster
     - top from synthesis stopped in its ECO stage (not closed); then run 25's top with the TAP's functional ECO (flow of ``e25e32a``); its whole sign-off ended by the machine running out of memory, and its proofs and timing checks alone
     - +1.7 (sign-off timing checks alone, SS)
     - 0 (sign-off, SS)
     - +1.2 (sign-off, TT)
     - not read
     - 0 (router)
     - not read
   * - 28
     - ee1af64
     - dbf_engine
     - synthesis to GDS from an empty build folder (flow of ``fe78d49``); whole sign-off, SIGNOFF PASS
     - +13.1 (sign-off, SS)
     - 0 (sign-off, SS)
     - +8.6 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 11,126
   * - 28
     - ee1af64
     - dbf_cluster
     - synthesis to GDS from an empty build folder, the arbiter's logic in its region (flow of ``fe78d49``); sign-off's routing check, and every other check in a run stopped before DRC, mutants, clocks, SDC, constrained, exceptions, levels and record had ended
     - +1.5 (sign-off, SS)
     - 0 (sign-off, SS)
     - +1.3 (sign-off, TT)
     - 65 edges (global route, after repair)
     - 0 (router and sign-off's routing check)
     - 18,220 (flow)
   * - 29
     - cf79473
     - dbf_engine
     - run 28's layout; whole sign-off, SIGNOFF PASS, and power and IR under the BIST load
     - +13.1 (sign-off, SS)
     - 0 (sign-off, SS)
     - +8.6 (sign-off, FF)
     - not read
     - 0 (router and sign-off)
     - 11,126
   * - 29
     - cf79473
     - dbf_cluster
     - synthesis to GDS, the arbiter's region 0.5 um inside the pin channels (flow of ``6924424``); whole sign-off, SIGNOFF OPEN on its mutants alone (a ``tool:`` row), and power and IR under the BIST load
     - +3.3 (sign-off, SS)
     - 0 (sign-off, SS)
     - +3.9 (sign-off, FF)
     - 129 edges (global route, after repair)
     - 0 (router, sign-off's routing check and deck)
     - 16,977 (flow)

RTL freeze is declared at commit ``7833dd7``. The pixel slices of run 18
(commits ``724972d`` and ``5738aeb``) change the top's RTL after it, for the
reason that run 16 and run 17 gave, and leave the engine's RTL as frozen. The last RTL changes before it
were the registered scan bypass of run 5 and the BIST start fix that the
gate-level runs of run 7 called for. That fix touched only the top, so the
engine netlist and the outline of run 8 (the plan's Floorplan section) stand
for the frozen RTL. The RTL repairs of commits ``1c8d685`` to ``54f1d1a``
change both levels after it, and run 22 lays both out anew. Commit ``96cbaa8``
changes the top's BIST control once more, and run 23 lays the top out anew.
Commits ``67e5826`` and ``8335b4e`` take two port stages out of the engine
to bring it back inside its outline, and run 24 lays both levels out anew.
Commit ``ee1af64`` changes the TAP once more, and run 27 carries it into
run 25's top by a functional ECO. Run 28 lays both levels out anew from that
RTL, as a clean checkout builds them.

Records of the runs that decided something:

- Run 1: first placement of both levels.
- Run 2: two filter units, the packed SRAM band and gated chain ends
  (flow of commit ``97f3a17``).
- Run 3: the retimed arbiter and drain barrier, both levels met at
  placement.
- Run 4: the engine through clock tree, routing and GDS (flow of commit
  ``ee97c95``).
- Run 5: the registered scan bypass in the bank wrappers, against the old
  bypass in the same flow.
- Run 6: power and IR drop on the routed engine, under both loads, and a
  second pass with the macros at their estimate alone.
- Run 7: the first whole sign-off of the routed engine.
- Run 8: the extracted wires handed to the timer, early clocks and a band
  for the pixel input registers, and the top's H trunk to global route
  (flow of commits ``d17e5d0`` to ``eef16f7``).
- Run 9: M5 pairs at the engine's row ends beside the macro columns and by
  the clock port, and pixel register clock taps up to three levels above
  their leaf (flow of commits ``2ea53a8`` and ``9ce6077``).
- Run 10: the top through global and detailed routing to GDS (flows of
  commits ``095c249`` and ``abfef73``).
- Run 11: the top's clock gates moved to their registers and copied, the
  engine pin chains trimmed on the extracted wires, and the top's first
  sign-off run that went past timing (flow of commit ``b421fc1``).
- Run 13: the committed flow rebuilt from a clean folder, the top's first
  whole sign-off run and the engine's third (flow of commit ``b979d0e``).
- Run 14: the top's M7 five times as dense over the engines, IR drop at the
  top under both loads with each engine at its run's power.
- Run 15: the engine's SLVT clock tree with stronger clock gates, the
  pixel register leads held within 28 ps of the mean, empty clock leaves
  removed, the macro clock taps spread and the pin edges of its abstract
  (flow of commits ``7225000`` to ``ddfa168``).
- Run 16: the top's clock rebuilt as column trees under each engine's trunk
  leaf, with SLVT clock cells at both levels, the engine of commit
  ``7225000`` (before run 15's tap spread and abstract edges) and the grid
  of run 14, and whole sign-off of both levels (flow of commit
  ``905c442``).
- Run 17 (pin rows): the router's M5 spacing faults at the engines' south
  pins, and M5 closed along the north and south bands of the engine's
  abstract (flow of commit ``e5f6c20``).
- Run 18: the pixel slices in the north band, their band clock and reset
  copies, and SLVT cells on the pixel inputs; run 17's whole sign-off of
  the engine and the top's killed run are in the same record.
- Run 19: release 1.0, ``make signoff`` on a clean checkout of commit
  ``f0199aa``.
- Run 20: the TAP reset built as a tree, clock gates sized by their slew,
  the engines' M7 drawn on into the north band and the router's repair on
  the extracted wires; the top's whole sign-off with ``--record`` and the
  engine's whole sign-off (flow of commit ``2808757``).
- Run 21: the top's flow timed on the sign-off extractor's result, with a
  last repair pass on it in the ECO, and the north band's clock chains in
  three buffer flavors aimed apart at SS and FF; the top's whole sign-off
  with ``--record`` (slack passes; only mutants open) and the engine's whole
  sign-off (flow of commit ``eb5f13a``).
- Run 22: both levels laid out again after the RTL repairs of the AHB
  release, the writeback reset, the picture barrier, the BIST start and
  the engine's above client; the engine's whole sign-off (commit
  ``1c1934c``).
- Run 23: the top laid out again after the BIST restart repair (the
  collars' clear held for the read-to-flag delay, ``done`` registered on its
  way from the sequencers), with run 22's engine (commit ``7aef471``).
- Run 24: the engine back inside its outline (shared clock gates, two port
  stages fewer) and its whole sign-off, and the spine's channel straps at
  the SRAM pin edges (commits ``a15eb3e`` to ``fe47cb1``).
- Run 25: the TAP's fail flags loaded once where ``done`` is first seen,
  the engine's whole sign-off on that RTL and its power and IR under the
  BIST load, and the top with port buffers restored after placement
  repair, RVT band trees, new band aims, the pixel inputs' cells sized for
  their window and a reset tree that counts each net's wire (commits
  ``b7d91dc`` to ``ff64de3``).
- Run 26: the top's whole sign-off on the repaired RTL and run 25's layout,
  which rewrote the top's record, and the project's proofs of two mutant
  survivors (from commit ``9655015`` on).
- Run 27: BIST_STATUS shown with ``done`` only once the flags are known to
  predate a reset, the bench's reset at the end of a run, the engine's whole
  sign-off on that RTL, a top from synthesis that did not close, and the
  TAP's functional ECO on run 25's top with the top's whole sign-off
  (commits ``ee1af64`` to ``e25e32a``).
- Run 28: both levels built from an empty build folder; the arbiter's
  input logic in its placement region, released once its cells are legal,
  which closes the top from synthesis; the engine's whole sign-off and the
  top's sign-off on that build (commits ``5807a8b`` to ``fe78d49``).
- Run 29: ``running`` held until ``done`` is set, so that BIST_STATUS never
  reads neither, with its unit bench; the top laid out from synthesis on
  that RTL with the arbiter's region inset by 0.5 um; the steps of ``make
  signoff`` at both levels; the floorplan check's pending list (commits
  ``cf79473`` to ``d2d66bc``).

``runs/signoff.csv`` is written by the sign-off command with ``--record``, and
holds the figures that its record check compares. Both levels' figures
come from their whole runs of run 29; the engine's equal those of run 28.
