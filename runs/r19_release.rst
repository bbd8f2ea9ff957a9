Run 19: release 1.0, whole sign-off from a clean checkout
=========================================================

Run 19 is ``make signoff`` on a clean checkout of commit ``f0199aa`` (the
pixel slices of run 18, the abstract's closed pin rows and the M8 bundles),
with an empty build folder and an empty home, at 8 layout threads. It took
2 h 16 min and rebuilt both levels through synthesis, layout, the ECO and
GDS before sign-off. Its ECO read the same figures as run 18's variant E
(setup -0.4 ps at SS, hold +0.6 ps at FF, 0 router faults), so the flow
repeats exactly at this thread count.

Engine
------

::

  SIGNOFF PASS dbf_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, every mode but shift (ps)
     - +7.2
     - +59.6
     - +88.2
   * - hold, every mode (ps)
     - +22.4
     - +14.0
     - +7.6
   * - port registers from the mean (ps, at most 34.0)
     - 24.6
     - 19.0
     - 16.5

IR drop at the filtering load was 0.666% on VDD and 0.622% on VSS, power
72.93 mW (under the BIST load, run alone on the same build with power, ir
and lvs: 0.717% and 0.718% at 47.2 mW), skew 42.7 ps, clock slew 32.1 ps, mutants 28 of 30 and 19 of 20,
coverage 99.5% of lines and 99.4% of branches, DRC 0 judged, utilization
60.02% placed (61.53% routed).

Cluster
-------

The cluster's run was killed for lack of memory after 5,008 s, with a CI
trial started beside it during its timing checks. 25 checks had reported;
routing, levels, goals and record had not, and no verdict line was
written. Its failures::

  FAIL  electrical   slew/func/SS: 1 pins over; worst u_reset.u_rst_sync.sync_stage1$_DFF_P_/SI 0.5774 ns (at most 0.32)
  OPEN  slack        setup/func/SS: -0.003024 ns, pix2_data[45] to gen_pixel[2].u_slice.skid_data[45]$_DFFE_PP_/D; 41 of 45018 endpoints miss
                     hold/func/FF: -0.001952 ns, pix0_data[97] to gen_pixel[0].u_slice.out_data[97]$_DFFE_PP_/D; 10 of 44971 endpoints miss
                     recovery/bist/SS: -0.39499 ns, trst_n to u_tap.held_flags[56]$_DFFE_NN0P_/RESETN; 47 of 227 endpoints miss
  FAIL  ir           drop/VDD: 1.7438 % (at most 1.6), 11 mV at clkbuf_0_clock_band_1_net (342.954, 294.03)
  FAIL  clocks       slew/func/TT: 89.551 ps (at most 60), u_above_store.gen_pair[0].u_stage.read_data[197]$_DFFE_PP_/CLK; 18 of 19122 pins over
  OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught

Worst slack from its timing reports, in ps (recovery counted in setup):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func, capture
     - -3.0
     - +11.1
     - +81.5
     - -2.0
   * - shift
     - +462.5
     - +11.1
     - +580.1
     - -2.0
   * - bist, jtag
     - -395.0 (trst_n recovery; -3.0 on data)
     - +11.1
     - +81.5
     - -2.0

Structure, design, bench, placement, equivalence, crossings, grid,
coverage, RTL and gate simulation, macros, power, parasitics, corners, DRC
(0 judged in 534 windows), LVS, exceptions, constrained and SDC passed. IR
drop on VSS was 1.49%.

Causes
------

- Slack on the slices: the flow's timer read -0.4 ps and +0.6 ps, and
  sign-off -3.0 ps and -2.0 ps. The window is there (setup at SS plus 1.8
  times hold at FF at least +18.4 ps in the flow's timer), but sign-off
  reads these registers 2 to 3 ps worse, and the split between setup and
  hold on them was not traced further.
- The TAP reset: its tree is a chain of 56 repeaters, grown by the repairs
  of earlier stages, which reaches the TAP registers about 2.4 ns after
  the pin against 2 ns.
- Electrical: the functional modes hold the engines' scan outputs by case
  analysis, and electrical repair passes held nets by, so the 350 um net
  from ``u_engine3/scan_out[3]`` to the reset synchronizer has no buffer.
- IR: the north band now carries the slices and their clock, and its rows
  are fed only along the die's edge and from the M7 pairs over the
  engines.
- Clock slew at TT: not traced.

Project checks
--------------

Scan shift through every chain, unknown outputs after reset and BIST
through the TAP (7,338 clk cycles) passed on the routed netlists of both
levels. Hold buffers are 1.71% of the engine's cell area, 3.52% of the
top's and 2.24% of the cluster's. Flat skew is 67.3 ps at SS and 43.0 ps
at FF. Flat setup at SS misses by 9.9 ps on outputs (``pix2_ready``,
``wb2_data``); flat hold passes (+16.8 ps at SS, +1.2 ps at FF).

The four checks that the killed run never reached were then run alone on
the same build (``--only routing,levels,goals,record``, its own folder).
Routing (6 of 6) and levels passed. Record failed on the top's wire
length, 2.166e+06 um against 2.042e+06 um recorded from run 13, since the
slices and their hold buffers added wire and the top's figures were not
recorded again. Goals could not be judged, because a partial run measures
neither the bench's cycles nor the die area::

  PASS  routing      6 of 6 items passed, 1858 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       wire_length_um: 2.1661e+06, recorded as 2.0418e+06 (within 4.08e+04)

After the release
-----------------

Commit ``8265296`` repairs the held scan outputs in the ECO and rebuilds
the TAP reset's tree. Tried by hand on run 18's top, the scan input's slew
fell to 42 ps, and the reset reached the TAP registers 2.27 ns after the
pin, still short. No sign-off run has read it.
