Release notes
=============

Dillon-DBF 1.0
--------------

Release 1.0 is the H.264 deblocking-filter cluster as built by commit
``f0199aa`` and signed off by run 19, a whole ``make signoff`` on a clean
checkout of that commit at 8 layout threads. The tag ``v1.0`` stands on
the commit that adds these notes and the run's figures, which changes no
file that the build or sign-off reads apart from the pending list (see
the next section).

Contents
~~~~~~~~

- The RTL of ``dbf_cluster`` and ``dbf_engine``, with the pixel slices of
  run 18 on the cluster's ``pix<e>_`` ports.
- The specification (Dillon-DBF interface), the design plan, the review
  table, the protocol models and the reference model.
- The self-checking testbench with its twelve runs and the unit benches,
  coverage and the gate-level scan, reset and BIST simulations.
- Constraints for the five modes of the cluster and four of the engine.
- The layout flow of both levels, its ECO and the project's own checks.
- ``make views``, which writes the hand-off views (GDS, LEF, Liberty at SS,
  TT and FF, netlists, SPEF, SDC and scan chain definitions). The views
  are built, not committed.
- The integration notes and the run records up to run 19.

Sign-off verdict
~~~~~~~~~~~~~~~~

Run 19 is recorded in ``runs/r19_release.rst``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - failed or open
   * - ``dbf_engine``
     - SIGNOFF PASS, 28 checks passed
     - none
   * - ``dbf_cluster``
     - not signed off; the run was killed for lack of memory after 25
       checks, with no verdict line
     - electrical, ir and clocks failed; slack and mutants open; routing,
       levels, goals and record not reported

The project's own checks passed on both levels (scan shift, unknown outputs
after reset, BIST through the TAP in 7,338 clk cycles, utilization, hold
buffers, SLVT share, chain balance, flat skew) except the cluster's flat
setup at SS.

The pending list of the tagged commit gives run 19's figures. The list in
``f0199aa`` had predicted that the cluster's ir, clocks and electrical
checks would pass; they did not.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure in run 19
     - cause as far as known
   * - cluster setup at SS and hold at FF
     - -3.0 ps on 41 pixel slice registers, -2.0 ps on 10
     - the split between setup and hold on a few slice registers; the
       window itself is at least +18.4 ps (setup at SS plus 1.8 times hold
       at FF, flow's timer)
   * - TAP reset recovery in bist and jtag
     - -395.0 ps at SS on 47 TAP registers
     - the reset's tree is a chain of 56 repeaters
   * - slew at the reset synchronizer's scan input
     - 0.577 ns against 0.32 ns
     - the engines' scan outputs are held by case analysis and not
       repaired; fixed in the flow after 1.0 (commit ``8265296``), not
       signed off
   * - cluster IR drop on VDD
     - 1.744% against 1.6% (VSS 1.49%)
     - the north band's slices and clock buffers, fed from the die's edge
       and the M7 pairs over the engines
   * - clock slew at TT
     - 89.6 ps against 60 ps at 18 pins of the above-row store's read
       stages
     - not traced
   * - cluster mutants
     - 24 of 30 against 26 (17 of 20 in control pass)
     - the survivors change no output, only handshake timing or undefined
       data, by trace (Dillon-DBF project checks, Mutant survivors)
   * - flat setup at SS
     - -9.9 ps on ``pix2_ready`` and ``wb2_data``
     - outputs counted from the flat clock mean
   * - cluster routing, levels, goals, record
     - not reported in run 19; run alone afterwards, routing and levels
       pass and record fails (wire length 2.166e+06 um against 2.042e+06
       um recorded)
     - the run was killed; the top's figures were last recorded in run 13
   * - cluster IR drop under the BIST load
     - not measured (the engine reads 0.717% on ``VDD`` and 0.718% on
       ``VSS`` at 47.2 mW, power, ir and lvs run alone on run 19's build)
     - not run for lack of time; before the slices, run 14's top read
       1.06% on ``VDD`` and 1.18% on ``VSS`` under BIST
