Run 27: BIST_STATUS at the end of a run, and the TAP's functional ECO
=====================================================================

Run 27 takes the TAP repair of commit ``ee1af64`` through both levels.
``rst_n`` clears the ``clk`` side's ``done`` and fail flags at one edge, and
when that edge fell just after the end of a run, the TAP could sample the
cleared flags and show ``done`` 1 with none of them. The TAP now shows
``done`` only once it has held for two falling ``tck`` edges past the
sample, and captures the flags only with it (Dillon-DBF interface, TAP).
The bench's ``rst_tap`` run adds ``status_at_run_end``, which times the
reset against the end of a run (Dillon-DBF verification notes, Bench runs).

The engine's netlist and layout are run 24's, as in run 25; its bench is the
cluster bench, which holds the TAP, so the engine was signed off again. The
top was laid out from synthesis once, which did not close, and then the TAP
change was carried into run 25's routed top by a functional ECO.

Bench
-----

Verilator, seed 1, ``rst_tap`` run:

.. list-table::
   :header-rows: 1

   * - TAP
     - ``+end_step_tck=0.25`` (46 captures)
     - default step 0.75 (12 captures, as sign-off runs it)
   * - ``de1216f``
     - fails 8 captures: ``done`` 1 with no flag, 0.76 to 2.01 ``tck``
       cycles after the reset
     - fails 2 captures (0.76 and 1.50 ``tck``)
   * - ``ee1af64``
     - passes: 12 read ``done`` 1 with flag 53, 34 read ``done`` 0
     - passes: 3 and 9

The run takes 105 s in Verilator and about 70 s in the simulator at the fine
step. The other eleven runs and the TAP's unit bench and its negative run
pass on ``ee1af64``.

Engine sign-off
---------------

``signoff run signoff/dbf_engine.toml -j 7`` on the tree of commit
``8129193``, with run 24's netlist, DEF and GDS, took 90 min::

  SIGNOFF PASS dbf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +13.1 ps at SS and hold +8.6 ps, power 69.39 mW, mutants 28 of 30 and
19 of 20 (the survivors of runs 24 and 25), and the record check compared
its 21 figures with ``runs/signoff.csv`` and passed.

The top from synthesis
----------------------

``make final-cluster`` on ``8129193`` at 8 threads, with run 24's engine. Synthesis gave 57,083 cells and
19,122 registers (run 25: 57,144 and 19,120). The layout did not close:

.. list-table::
   :header-rows: 1

   * - stage
     - run 25 (third build)
     - run 27
   * - global route, edges over capacity
     - 14
     - 98 (52 on M6, 27 on M2), at the arbiter's west edge, about x 400 to
       412 um and y 110 to 130 um
   * - final stage, setup at SS
     - -54.5 ps, slice 3's pixel inputs
     - -57.8 ps, the arbiter's response entries and the write data of
       SRAM pairs 0 to 2
   * - ECO, first repair
     - 841 cells resized, 3,676 nets routed again
     - 4,819 resized, 9,256 routed again (16,142 in the incremental
       global route, overflow 9,984), -21.5 ps left at ``pix1_ready``
   * - ECO, routed and extracted
     - -64.1 ps, then +2.3 ps after eight rounds
     - -146.7 ps (total -11,591 ps), then -107.3 ps after five rounds

The run was stopped in its ECO stage, since the rounds were not converging.
The databases up to the final stage are kept in the run's build, not
committed. The placement differs from run 25's by some 60 cells of the TAP,
and its arbiter west edge took the crowding that run 25 had at the east
edge (x 488 um); the cause of that shift was not traced.

The functional ECO
------------------

The TAP change touches only ``tck`` logic, so it was carried into run 25's
routed top (its ``11_eco`` database, DEF MD5 ``f9a1f403``).
``flow/functional_eco.py`` copies the fan-in cones of the changed registers
(the status shift register, the held flags, ``flags_held`` and the two new
``confirm_count`` flops) from the netlist synthesized from ``8129193`` into
the database, finds registers and ports by name, and feeds the copied
enable cone of each new clock gate to the database's gates (originals and
their clones) that clock the same registers. ``flow/functional_eco.tcl``
applies the edits, removes old cells left without loads, places the new
cells beside what they connect, repairs the nets that new cells drive (every
other net held), legalizes with every other cell locked, and routes the
changed nets (``make tap-eco-cluster``).

It took five versions; the last is the top of this run.

- A copied the clock gates as well and fed them from the tree's leaves. Its
  gated clocks had none of the tree's buffers, and hold on the ``tck`` group
  missed by 293.9 ps at SS (139.2 ps at FF).
- B kept the database's gates (commit ``a918e35``). Its flow timing met,
  and the equivalence checker proved it equal to the RTL. A sign-off run of
  the timing checks alone then passed slack (96 items) and corners, and
  failed two: parasitics, because the seven nets of the two new flops had
  none (the flops were made with bare brackets in their names, which the
  DEF reads as bus bits), and electrical, because copied nets now crossed
  the die without repair (425 pins over the slew limit at SS, the worst
  3.45 ns; 5 over capacitance, the worst 218.9 fF against 92.16).
- C (commit ``0b9613a``) made new registers with escaped names and repaired
  the nets that new cells drive. The same checks passed parasitics, slack
  and corners, and failed electrical on four pins (0.42 ns of slew, at a
  TAP register's output into a new cell) and on ``tdi``, which fed new
  cells with no port buffer between.
- A trial that repaired every net that new cells load buffered the ``clk``
  domain's flag outputs too, and the routes around them left -5.3 ps of
  setup at SS on SRAM pair 0's write data in the flow's timer.
- D (commit ``e25e32a``) maps a port to the net behind its port buffer and
  repairs the nets that new cells drive or load from TAP registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25's top
     - D
   * - cells made, gates rewired, old cells removed
     -
     - 203 (201 copied, 2 registers), 39, 419
   * - electrical repair
     -
     - 22 slew and 5 capacitance misses, 60 buffers, 7 cells resized
   * - nets routed again, router violations
     -
     - 281, 0
   * - setup at SS, clk (flow's timer)
     - +1.4 ps
     - +2.3 ps
   * - hold at SS and FF, clk
     - +2.7 ps
     - +3.5 and +3.6 ps
   * - hold at SS and FF, tck
     -
     - +39.5 and +9.7 ps
   * - final DEF and GDS, MD5
     - ``f9a1f403``, ``7196b305``
     - ``203b04e8``, ``9bff5ddc``

The equivalence checker proves D's netlist equal to the RTL of ``8129193``
(``make equiv-cluster`` on it: EQUIVALENT), as it did B's and C's. The stage
took 267 s at 8 threads.

``make tap-eco-cluster`` was then run from a clean copy of the base in a
second build folder, on commit ``e25e32a``: the edits, the DEF and the
netlist repeat bit for bit, and the GDS differs only in the dates of its
library and structure records (the same held for B and C). The stage took
266 s there.

On D's netlist, ``make check-bist-gate`` read ``done`` on the 13th poll,
7,544 ``clk`` cycles after the release of ``trst_n`` (run 19: the 12th,
7,338), ``check-bist-gate-inject`` reported macro 37, ``check-xprop``
passed, and ``check-scan-cluster`` shifted all eight chains (9,890 to 9,891
flops, with the engines' chains) with no wrong bit.

Before the whole sign-off, the top's mutants alone (``--only mutants``)
drew the same survivors as run 26 on the new RTL (25 of 30, 16 of 20), and
the levels check alone read the engine's new PASS.

The top's whole sign-off
------------------------

``signoff run signoff/dbf_cluster.toml --record -j 12`` was started on
version B's layout (tree of ``a918e35``, the engine's report of this run). Seven
checks passed in its first 893 s: lock, design, size, structure, placement,
equiv (the patched netlist against the synthesized one) and rtl (against
the RTL); frozen, rebuilt and antenna had nothing to judge. At 934 s the
kernel's out-of-memory killer ended the sign-off's own process (11.1 GB
resident), while a CI trial, the ECO's second build and a gate-level scan
run were running beside it. The run was not made again: a whole run of the
top takes over three hours (run 26: 3 h 16 min, 11,333 s of it in the
routing check alone), which does not fit before this stop. The top's whole
sign-off on version C's layout is therefore still to be run.

A sign-off run of the proofs and timing checks alone on version D
(``--only equiv,rtl,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,corners,levels -j 5``,
tree of ``e25e32a``) passed these, all in every mode and corner:

.. list-table::
   :header-rows: 1

   * - check
     - run 26 (run 25's top)
     - run 27, D
   * - setup at SS, TT, FF (func, capture, bist, jtag)
     - +2.0, +52.5, +71.2 ps
     - +1.7, +51.7, +71.2 ps
   * - hold at SS, TT, FF
     - +3.7, +2.0, +3.4 ps
     - +3.3, +1.2, +3.3 ps
   * - setup in shift mode at SS
     - +455.7 ps
     - +457.8 ps
   * - equiv, rtl, parasitics, electrical (31 items), corners
     - pass
     - pass

The same run's clocks, sdc, constrained, exceptions and levels checks had
not ended when this record was written, and are not reported here.
Not run on D: the whole sign-off, and with it lock, design, bench,
coverage, mutants, gatesim, size, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, goals and record.
