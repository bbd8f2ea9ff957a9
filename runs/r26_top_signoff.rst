Run 26: the top's whole sign-off on the repaired RTL
====================================================

Run 26 is the top's whole sign-off on run 25's layout, with ``--record``, at
``-j 12`` on the tree of commit ``7bbea2f`` (RTL of ``b7d91dc``, flow of
``ff64de3``). No stage of either level was run again. The top's final DEF
and GDS are run 25's (MD5 ``f9a1f403`` and ``7196b305``), and the engine's
report is its whole run of run 25 (SIGNOFF PASS). The run took 3 h 16 min,
most of it in the routing check (11,333 s) and the LVS trace::

  SIGNOFF FAIL dbf_cluster (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Every check that judges the design passed. The record check wrote its 20
figures and compared none, and then failed the pending row
``dbf_cluster:record``, which said that the record was stale: nothing fails
under it, so the row must go. It is removed, and ``runs/signoff.csv`` holds
this run's figures. The mutants check stays open (below). A whole run on the
new pending list was not made, as it does not fit in the session, so the
verdict with the row removed is not shown by sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (RTL before the repairs)
     - run 26
   * - setup at SS, every mode but shift
     - +1.5 ps
     - +2.0 ps (``pix3_data[174]`` into slice 3)
   * - hold at SS, TT and FF
     - +10.0, +1.7, +1.6 ps
     - +3.7, +2.0, +3.4 ps
   * - setup in shift mode at SS
     - +463.9 ps
     - +455.7 ps
   * - power, workload at SS
     - 397.6 mW
     - 383.4 mW
   * - static IR drop, VDD and VSS
     - 1.49%, 1.30%
     - 1.354%, 1.365% (limit 1.6%)
   * - wire length
     - 2,178,590 um
     - 2,160,307 um
   * - cell area
     - 17,388.7 um2
     - 17,350.9 um2
   * - bench window for power
     - 1,572.9 to 2,696.0 ns
     - 1,904.8 to 3,028.7 ns
   * - coverage, lines and branches
     - pass
     - 99.71% and 99.72%
   * - mutants, all and control
     - 24 of 30, 17 of 20
     - 25 of 30, 16 of 20

The bench passes all 17 items, and the gate-level runs pass from three
random starts and from all ones on both netlists. DRC, LVS (traced to the
cells' pins, as the kit has no deck), routing (0 shorts, 0 opens of 126,217
nets), electrical (worst slew 0.255 ns at SS against 0.32) and the clock,
SDC, constrained and exceptions checks pass. The levels check reads the
engine's PASS.

Mutants
-------

The draw on the repaired RTL caught 25 of 30 against a bar of 26. Sign-off
noted that survivors were not tried for differences that no output uses,
because the design is too large. Two of the five survivors change no output
at all: the ``SEQ_IDLE`` compare in the ``state`` logic of engine sequencer 1
of ``top_bist_ctrl``, and an unread output bit of the head multiplexer of
``wb1_data[2]``. ``make check-survivors`` now proves both at the level of
their modules, and ``make check-survivors-negative`` shows each proof failing
on a bit that reaches an output. With those two set aside the draw stands at
25 of 28 (89%). The other survivors were traced in the RTL (Dillon-DBF
verification notes, Mutant survivors). The pending row now starts with
``tool:`` and names the proofs that stand in.

Flat timing
-----------

The project's flat timing (``make check-physical``) was run on the same
build. It passes skew (81.3 ps at SS, 58.3 ps at FF) and hold at FF
(+4.4 ps), and misses setup at SS by 14.7 ps inside every engine, at
``u_output.pending_pair[0]``::

  FAIL flat setup SS: worst slack -14.7 ps
  PASS flat hold SS: worst slack 12.3 ps

The same path has +19.9 ps in the engine's sign-off and +11.9 ps in the
layout tool's timer on the engine alone, with the netlist, parasitics and
libraries of the flat run. ``report_dcalc`` in the flat run shows a delay
added for inputs that switch together on gates of the path (10.8 ps
at ``_093326_`` and 8.0 ps at ``_097719_``), which the engine alone does
not get. With that model turned off (``set_joint_inputs 0``) the flat run
misses by 7.6 ps on slice 3's pixel inputs instead. There the SDC counts the
port budget from the register nearest the mean clock arrival, which in the
flat run is an engine register (482.5 ps late), and in the top's sign-off is
one of the top's own registers. These scratch runs are not committed. The
pending row gives these figures.

Not run
-------

- A whole run on the pending list without the record row.
- A CI run of the final commit. The CI script ran on a clean clone of
  commit ``54960d3`` (before the documents of this run) with an empty HOME.
