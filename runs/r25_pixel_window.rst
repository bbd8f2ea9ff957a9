Run 25: the TAP's fail flags, and the top's pixel window
========================================================

Run 25 lays the top out again at 8 layout threads on the RTL of commit
``b7d91dc``, in a build folder that held run 24's final engine. The engine's
netlist and layout are run 24's (the same ``synth.v`` and final DEF, by
MD5), so no engine stage changed. The top's RTL changed in the TAP alone:

- BIST_STATUS took the fail flags at every falling ``tck`` edge while the
  synchronized ``done`` was high, and captured them beside that ``done``,
  which lags the ``clk`` side by two ``tck`` cycles. After ``rst_n`` the
  ``clk`` side's flags were clear while ``done`` still read 1, so an
  injected run could read as passed for up to two ``tck`` cycles. The flags
  are now loaded once, at the first falling edge that sees ``done``, and
  BIST_STATUS reports the ``done`` that loaded them.
- The cluster bench's ``rst_tap`` run now reads BIST_STATUS across
  ``rst_n`` after a run with a fail injected on macro 53, with the capture
  swept from 0.5 ``tck`` cycles before to 3 after the reset reaches the
  ``clk`` domain (``status_after_reset``). On the old TAP the captures from
  0.61 to 2.00 ``tck`` cycles read ``done`` 1 with no flag, and the run
  fails (15 of 36 points). On the repair all 36 pass, in Verilator and in
  the four-state simulator. Sign-off's bench takes three of the points.

The engine's whole sign-off was run again on this tree, since its bench is
the cluster bench on the top's RTL (``build/signoff/dbf_engine``, 107 min
at ``-j 6``, with ``--record``, which left ``runs/signoff.csv`` as it was)::

  SIGNOFF PASS dbf_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are run 24's: setup +13.1 ps at SS, hold +8.6 ps at FF, 0.548%
of static drop at 69.39 mW, mutants 28 of 30 and 19 of 20.

Power and IR under the BIST load were run on the same engine layout::

  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 0.66222 % (at most 0.8), 4.17 mV at _086926_ (122.607, 91.53)
          drop/VSS 0.70048 % (at most 0.8), 4.41 mV at _086922_ (122.877, 91.8)
  figures: power_mw=44.56

Port buffer
-----------

Run 24's top found ``wb3_ready`` meeting logic with no buffer. The port
buffering in the placement stage leaves an input alone where its one load
is already a buffer, and after global placement ``wb3_ready`` drove one of
the placer's repair buffers. The timing repair that follows in the same
stage took that buffer out. The stage now checks every data input after its
repair and inserts a port buffer where one meets logic. No input needed one
in this run's top or in the engine, whose layout is unchanged.

Pixel window
------------

Setup at SS and hold at FF into the pixel slices share one window, and
run 24 missed it by 11.0 ps of setup at SS. The band clock chains did not
reach their aims. Each band's tree below its chain was built in SLVT, whose
delay grows by about 1.55 times from FF to SS against about 1.43 for the
level's own tree, so no choice of chain buffers set a band both late at SS
and early at FF. Three changes were made, each judged on the ECO's timing
on the sign-off extractor's result:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - band aims, SS / FF (ps)
     - bands reached, SS / FF (ps)
     - ECO setup at SS / hold (ps)
   * - run 24
     -
     - -8 / +5
     - -10.6 to -0.7 / -3.0 to +1.6
     - -10.4 / +0.6
   * - first
     - band trees in RVT before the chains are trimmed
     - -8 / +5
     - -11.1 to -6.1 / +3.8 to +7.7
     - -9.0 / +0.3
   * - second
     - band aimed 10 ps early at FF
     - -12 / +10
     - -14.3 to -9.2 / +4.9 to +11.7
     - -3.3 / -1.0
   * - third
     - the pixel inputs' cells sized for their window
     - -12 / +10
     - as the second
     - +1.1 / +1.3

The first build's chains reached the old aims, and the slices still missed
by up to 8.7 ps. The band registers' clock arrivals read the same with one
corner loaded as with both, so the chains' own measure is sound. Each picosecond of hold at FF costs about two of setup at SS in the
hold buffers on the pixel inputs, so the second build aims the bands 10 ps
early at FF. Its remaining misses were six slice 3 registers at -3.3 ps of
setup at SS, which kept +11.3 ps of hold at FF, and one slice 2 register at
-1.0 ps of hold at SS. Repair had put BUFx4 hold buffers on those inputs and
does not size them down. The ECO's last step now gives each cell between a
pixel port and a register within 3 ps of failing the size and flavor that
leaves the registers around it the most slack. It changed 123 hold buffers,
56 port buffers and 6 gates, nearly all to BUFx2 and BUFx3 or to another
flavor, in three passes that left 143, 18 and 16 registers under 3 ps.

The second build's partial sign-off (slack and electrical) read the window
within 1 ps of the ECO's timing (-2.7 ps of setup at SS on
``pix3_data[207]``) and one hold miss at TT, -0.6 ps on
``gen_pixel[2].u_slice.out_data[152]``, which the ECO does not time.

TAP reset tree
--------------

That sign-off also read 0.40 ns of slew at two repeaters of the TAP reset
tree, against 0.32 ns, in every mode and corner. The tree builder counted
its 70 um segment per edge, and the TAP's new placement joined six close
leaves in a chain, so the net that fed them and the next two repeaters
carried 245 um of wire. The builder now sums each net's wire over all its
branches.

Final top
---------

The final top (flow of commit ``ff64de3``) was built from run 25's routed
database by its ECO alone, with every earlier stage unchanged. The reset
tree now has ten leaves and 27 buffers (22 before). The ECO's window step
changed 141 hold buffers, 186 port buffers and 4 gates, in three passes
that left 255, 42 and 39 registers under 3 ps. The band chains ended at
-14.3 to -9.2 ps at SS and +4.9 to +11.7 ps at FF.

The ECO's last report (``reports/11_eco_timing.rpt``)::

  worst slack max 1.4
  tns max 0.0
  worst slack min 2.7
  tns min 0.0

The flow gate::

  PASS slack: worst setup/func/ss 1.4, setup/func/ff 70.9, hold/func/ss 2.7, hold/func/ff 3.1, ...
  PASS drc: 0 violations in build/dbf_cluster/reports/eco_route_drc.rpt
  gate of dbf_cluster: passed

On the final netlists the project's gate-level checks (``make check-gate``)
and their bad inputs pass, and the top's equivalence with its RTL passes.

Sign-off's timing group on this top (``build/signoff/cluster_r25_timing``,
``--only timing``)::

  FAIL  electrical   31 of 32 items passed, 2947 s
          fail pending/*: nothing fails under the pending row dbf_cluster:electrical: remove the row
  FAIL  slack        96 of 97 items passed, 2964 s
          fail pending/*: nothing fails under the pending row dbf_cluster:slack: remove the row
  PASS  corners      20 of 20 items passed, 2966 s

The only failing items are the pending rows of run 24, which are now gone.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, func, capture, bist and jtag
     - +2.0 (``pix3_data[174]``)
     - +52.5
     - +71.2
   * - setup, shift
     - +455.7
     - +533.0
     - +574.6
   * - hold, every mode
     - +3.7
     - +2.0 (``pix2_data[186]``)
     - +3.4

``wb3_ready`` meets its port buffer, and the TAP reset tree's slew passes
with the rest of the electrical items.

Power and IR on this top, each load in a run of its own, the BIST load's
with the engine's BIST-load run of the same engine GDS, as ``make
ir-cluster-bist`` runs them:

.. list-table::
   :header-rows: 1

   * - static drop
     - run 24, filtering
     - run 25, filtering
     - run 25, BIST
   * - power
     - 384.7 mW
     - 383.4 mW
     - 260.2 mW
   * - VDD
     - 1.44%
     - 1.354% (a band 1 clock buffer)
     - 1.010%
   * - VSS
     - 1.40%
     - 1.365% (a column 3 clock buffer)
     - 1.108%

Not run
-------

- The top's whole sign-off: its drc, lvs, bench, coverage, gatesim,
  mutants and record checks on this layout. The timing group's clocks,
  sdc, constrained and exceptions checks had not finished when this record
  was written.
- A CI trial of the final commit on a clean clone. The checks that the
  changes touch were run on the build instead: the documents, the TAP and
  BIST unit benches, the flow gate, the gate-level checks with their bad
  inputs, and the top's equivalence.
- A timing synthesis of the engine at four filter units.
