Run 15: the engine's clock tree, pixel leads and pin edges
===========================================================

The engine is the frozen RTL (commit ``7833dd7``), rebuilt from its
floorplan with the flow of commit ``7225000`` at 4 threads. Commit
``5d2081b`` then spread the macro clock taps (Static IR drop, below) and
commit ``ddfa168`` closed M6 over the pin rows of the abstract (Pin edges). The placed engine (``6_detail_place.def``) is identical to the
one that main builds at 8 threads, so every change below starts from the
same placement as run 13. The stages after the tree were not rebuilt at
8 threads, so whether CI gets the same layout was not checked.

Port skew
---------

Run 13 left the engine OPEN on one item of its clocks check::

  fail port_skew/func/SS/clk: 0.035756 ns (at most 0.034015), u_input.port_data[100]$_DFF_P_/CLK at 0.2205, mean 0.2563; 16 of 926 port registers over

The spread inside each group of 16 pixel registers was small (0.4 to
1.5 ps in the flow's timer), but the group means were not. The ECO sized
each group buffer for a mean lead of 28 ps at SS and 14 ps at FF, the
buffers come in coarse steps, and the group of ``port_clock_buffer_16``
ended at 34.3 ps. Nothing bounded the earliest register.

The lead is now judged by the group's earliest register as well as its
mean. A choice of tap net and buffer that puts any register more than
28 ps ahead of the mean at either corner costs more than any miss of the
aim, at the tree and again at the ECO. The ECO aims at 26 ps at SS and
15 ps at FF. Sign-off read port skew of 25.3 ps at SS, 18.6 ps at TT and
16.0 ps at FF, all on pixel registers.

Insertion delay
---------------

The tree was 6 to 7 cells deep, and 212.4 ps at SS from the ``clk`` pin to
the mean register. Synthesis gave all 1,105 clock gates an ICGx1, and the
tree builder put a BUFx16f under each of them, so a gated register sat
behind four tree buffers, the gate and that buffer (75 ps for the last two
at SS), and the ungated registers were padded to match. Trials of the tree
alone on the placement of run 13 read, as the mean register arrival at SS
and FF on placement estimates:

.. list-table::
   :header-rows: 1

   * - tree
     - SS (ps)
     - FF (ps)
     - tree buffers
     - timer's skew (ps)
   * - LVT buffers, ICGx1 (run 13)
     - 226.6
     - 133.4
     - 2,113
     - 60.0
   * - SLVT buffers, ICGx1
     - 194.0
     - 121.5
     - 2,141
     - 54.2
   * - LVT buffers, ICGx2 RVT
     - 217.9
     - 128.3
     - 852
     - 58.3
   * - LVT buffers, ICGx3 LVT
     - 199.9
     - 119.3
     - 477
     - 57.7
   * - SLVT buffers, ICGx2 SLVT
     - 174.9
     - 112.0
     - 432
     - 48.0
   * - SLVT buffers, ICGx3 SLVT
     - 172.5
     - 110.6
     - 385
     - 53.3

We took SLVT buffers and ICGx2 SLVT gates. The first full build with that
tree left the far register files up to 18 ps behind their launch registers
at SS, where the plan wants them 20 to 30 ps ahead, because each macro's
clock buffer, a BUFx4, took 158 ps to drive the 50 fF of the two clock pins::

     2   50.1  161.9  158.2  271.6 ^ macro_clock_buffer_16/Y (BUFx4_ASAP7_75t_L)

All sixteen taps had then gone to the ``clk`` port net, whose delay rose to
80.5 ps. With a BUFx12f SLVT at the pins the taps moved back to the tree's
upper nets and every macro leads again (18.0 to 34.3 ps at SS, 12.3 to
22.9 ps at FF).

Static IR drop
--------------

The whole sign-off run below failed its ir check on that layout::

  fail drop/VDD: 0.83317 % (at most 0.8), 5.25 mV at macro_clock_tap_14 (106.38, 28.89)
  fail drop/VSS: 1.0203 % (at most 0.8), 6.43 mV at macro_clock_tap_14 (106.38, 28.62)

Nine macro clock taps (BUFx4 to BUFx12f) now hung on the root net and stood
beside its driver, the SLVT BUFx16f at (106.1, 28.1), one spot that run 13
had shared out between the port and the root buffer. Each tap now stands
8 um from its net's driver towards its macro, which splits them into a
west and an east group. The flow was run again from the tree with that
change, at 1 thread in a scratch folder, and ``signoff run --only
power,ir`` on that layout read::

  pass drop/VDD: 0.66603 % (at most 0.8), 4.2 mV at _084383_ (117.693, 6.75)
  pass drop/VSS: 0.62159 % (at most 0.8), 3.92 mV at clkbuf_leaf_93_clk (117.72, 7.02)

at 72.9 mW. On that layout the flow's timer read setup +5.2 ps and hold
+7.5 ps after the ECO, the router left no violation, and the macros lead by
18.4 to 36.0 ps at SS and 12.1 to 20.2 ps at FF. Sign-off's slack and clocks
checks were not run on it, so the sign-off figures below are those of the
layout before the spread.

Empty leaves
------------

Leaves whose registers all went to pixel taps drove nothing (13 in run 13).
Such buffers are now removed with their nets, again until none is left,
inside the pixel tap step before its second choice, after the macro taps,
after the tree's repair and after the ECO's repair. This tree left 2, both
removed at the tap step; the routed DEF has 1,585 clock nets and none
without a load.

Pin edges
---------

The top's router left 4 M5 spacing faults in run 13, one at each engine's
``ar_wr_data[101]``::

  violation type: Metal Spacing
	srcs: net:_018914_ inst:u_engine0
	bbox = (171.1920, 172.8000) - (171.2160, 172.8840) on Layer M5

It was the only engine pin that the top reached from inside the engine: an
M6 wire ran 2.2 um along the south edge at y = 0.016 um, where the
abstract's M6 was open below the first closed shape at 0.369 um, and a
VIA56 dropped onto the pin, whose M5 stood beside the closed M5 of the
abstract. Every other pin was entered in M5 from outside. The abstract now
closes the layers above and below each row of pins along its edge, 1 um
deep, so each pin is entered in its own layer from outside.

This is not proven. A first version closed M4 and M6 along the north and
south pins and M3 and M5 along the west and east ones. The top's flow was
rebuilt on those views at 4 threads and its detailed router was stopped at
its fifteenth iteration, after 600 s, with 140 faults still open: none at
the four ``ar_wr_data[101]`` pins, but 12 M5 and 4 M4 spacing faults against
the engines' closed shapes at other edge pins, and the rest (M6 shorts over
the SRAM band, M2 spacing in the spine) away from the engines. Main's top
routes in 71 s with 4 faults, so the top itself had changed with the
engine's new views as well. The abstract now closes only M6 along the north
and south pins. The top's flow on those views was started again and its
clock tree stage was killed when the machine ran out of memory, so the
top's route with this abstract has not been run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - sign-off setup, worst of every mode, SS (ps)
     - +3.5
     - +10.4
   * - sign-off hold, worst of every mode, SS / TT / FF (ps)
     - +4.4 / +4.2 / +0.5
     - +22.4 / +14.0 / +7.4
   * - sign-off port skew, SS / TT / FF (ps)
     - 35.8 at SS
     - 25.3 / 18.6 / 16.0
   * - sign-off clock skew (ps), clock slew at TT (ps)
     - 51.3, 49.7
     - 43.4, 30.0
   * - insertion in the engine's views, SS / TT / FF (ps)
     - 212.4 / 158.0 / 128.0
     - 162.6 / 127.2 / 109.1
   * - cells from the ``clk`` pin to a register
     - 6 to 7
     - 5 to 6
   * - flow's timer after the ECO, setup / hold (ps)
     - -0.4 / -0.3
     - +5.5 / +7.6
   * - router violations in the engine after the ECO
     - 0
     - 0
   * - utilization placed before the tree / routed
     - 60.0% / 63.0%
     - 60.0% / 61.6%
   * - project check: skew, hold buffers
     - 58.1 ps, 2.40%
     - 46.9 ps, 1.79%
   * - clock buffers without a load
     - 13
     - 0
   * - static drop at the filtering load, VDD / VSS
     - 0.76% / 0.63%
     - 0.67% / 0.62% (taps spread, power and ir alone)

Whole sign-off run
------------------

``signoff run signoff/dbf_engine.toml --record -j 4`` ran on the layout
before the spread, beside other jobs that filled the machine's memory. Lock,
design, bench, coverage, size, structure, equiv, rtl, crossings, placement,
macros, grid, routing, power, drc, lvs, corners, parasitics, slack,
electrical, sdc, constrained, exceptions and gatesim passed. Clocks passed
all 20 of its own items and failed only on the pending row
``dbf_engine:clocks``, which the run had read before the row was removed.
The ir check failed as above. During the mutants check the kernel killed
the run when the machine ran out of memory (the top's clock tree stage of
this run was started beside it and was killed as well), so the run gave no
verdict, no mutants result and no ``runs/signoff.csv`` row.

Pending rows
------------

The rows ``dbf_engine:clocks``, ``engine_utilization`` and
``flow_slack_dbf_engine`` were removed. The flow gate (``make
gate-engine``) passed on the layout before the spread, with setup +5.5 ps at
SS and hold +7.6 ps at FF in every mode. The top's rows are unchanged,
because the top was not routed on the new views.

Not run
-------

- The top's flow on the engine's new views, so its pixel hold, its clock
  balance to the new insertion delay and the pin-edge fix are unmeasured.
- Sign-off's slack and clocks checks, and a whole run to its verdict, on
  the layout with the taps spread; the mutants check on either layout.
- A build of these stages at 8 threads, which CI uses.
