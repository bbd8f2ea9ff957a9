Run 18: pixel slices in the north band
======================================

Run 17 rebuilt the flow of commit ``ac4adf2`` from a clean folder at 8
threads and ran sign-off on both levels, one after the other. The engine's
whole run failed only on its own pending row: IR drop read 0.666% on VDD
and 0.622% on VSS against 0.8%, so ``dbf_engine:ir`` had to go. Setup was
+7.2 ps at SS, hold +7.6 ps, mutants 28 of 30 and 19 of 20, and DRC 0
judged. The top's run was killed for lack of memory after eight minutes,
with layout runs beside it, and had read crossings as passing. The
project's checks on the same layouts failed flat setup at SS (-24.9 ps)
and flat hold at FF (-1.8 ps), whose endpoints were not kept, and the
flow's ECO read -21.3 ps of setup and -2.1 ps of hold on the engines'
pixel pins::

  FAIL flat setup SS: worst slack -24.9 ps
  FAIL flat hold FF: worst slack -1.8 ps

Run 16 had shown that setup at SS plus 1.8 times hold at FF at the engine
pins was only +3.4 ps at worst, so no buffer could centre the window within
the 1 to 5 ps by which sign-off and the flow disagree. Run 18 builds the
plan's fallback, a two-entry register slice on each pixel port in the north
band (commit ``724972d``), and then the layout that it needs. All figures
below are the flow's timer on the extracted top unless marked as
estimates, and come from the build folder of the slice branch at 8 threads.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - port setup at SS / hold at FF (ps)
     - setup SS + 1.8 hold FF, min / median (ps)
     - band registers against the top's mean at SS (ps)
   * - A (``724972d``)
     - slices under the column trees
     - -63.0 / +0.3 (estimates)
     - not measured
     - -11 to +16, mean 451 (409 before)
   * - B
     - band buffer for each engine
     - -49.1 / +1.3 (estimates); ``pix3_ready`` -99.6
     - not measured
     - -28 to -15 (estimates)
   * - C (``5738aeb``)
     - slices reset from their own copies
     - -20.3 / -0.4
     - -0.6 / +14.5
     - -40 to -12
   * - D
     - SLVT input cells, band chains trimmed at the ECO
     - -0.9 / -6.9
     - +8.8 / +24.6
     - -21 to +9
   * - E (``3641f55``)
     - SLVT hold buffers, closed M5 pin rows in the abstract, M8 bundles
     - -0.4 / +0.6
     - +18.4 / +23.9
     - -18 to +11

Causes and fixes
----------------

- In A, the band registers hung on the column trees, whose tree then took
  the wire over the engine. They came 21 ps after the mean at FF but only 7
  ps at SS, the columns' mean rose by 42 ps, and hold repair put three RVT
  buffers (110 ps at SS) on a pixel input. B gives each engine's band a
  buffer of its own in the band, fed from the leaf, and the mean came back
  to 415 ps (estimates).
- In B, ``pix<e>_ready`` was taken from the engine's reset copy south of
  the engine. The path crossed the engine and missed by 99.6 ps, and setup
  repair then reverted every change on the top. C gives the slices reset
  copies of their own with the same timing.
- In C, the port paths were RVT: a BUFx4 took 41.3 ps at SS and 16.0 ps at
  FF, an AO32x1 47.0 and 13.3 ps. A path long enough for hold then costs
  35 to 50 ps of the window sum. D swaps every cell between a pixel port
  and its registers for its SLVT twin before each repair round, and the
  bands came out 15 to 24 ps ahead of the mean, so the ECO trims the band
  chains as it trims the engines'.
- In D, hold repair still used RVT buffers and stopped 5.8 ps short on
  52 registers. E repairs hold with SLVT buffers alone in the ECO.

E's ECO report::

  worst slack max -0.4
  tns max -0.6
  worst slack min 0.6
  clock_band_0 +1 buffers (3 before), top mean minus registers 19.2 / 14.6 ps before, -7.6 / -0.9 ps after
  clock_band_1 +0 buffers (2 before), top mean minus registers 14.9 / 14.5 ps before, 14.9 / 14.5 ps after

In E the slice registers drive the engines' pixel pins with at least
286.2 ps of setup slack at SS (``u_engine2/pix_valid``) and 34.2 ps of hold
at FF. The router left 0 faults after routing and after the ECO, with the
engine abstract of the pin-row run.

Flat timing of E
----------------

The project's flat check on E (both netlists, each engine's copy of its
own parasitics) passes skew (67.3 ps at SS, 43.0 ps at FF), hold (+16.8 ps
at SS, +1.2 ps at FF) and setup at FF, and misses setup at SS by 9.9 ps
(TNS -580.2 ps) on outputs, counted from the flat clock mean::

  pix2_ready (output)                   634.88  644.83   -9.95 (VIOLATED)
  wb2_data[252] (output)                770.94  779.06   -8.12 (VIOLATED)

Hold buffers are 3.52% of the top's cell area and 2.24% over the cluster.

Not checked
-----------

- Sign-off did not read any variant; the whole run of the committed flow
  is run 19.
- Band 1 kept its chain in E, 14.9 ps ahead of the mean at SS, because
  a copy of its last buffer would have moved it further than its offset.
- Why the bands came out 15 to 24 ps earlier after the clock-tree stage
  than the chain sizing had measured was not found. The ECO trim works
  on the extracted wires, so it corrects either way.
