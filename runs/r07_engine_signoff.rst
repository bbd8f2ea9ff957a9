Run 7: the first whole sign-off of the routed engine
====================================================

We built the engine from commit ``c266cc4`` (the registered scan bypass of
run 5, the timed extraction, the early pixel input clocks and the
``scan_out`` port buffers) from synthesis through the ECO stage at 8
threads, and ran the sign-off command on it whole (``signoff run
signoff/dbf_engine.toml``). It took 61 minutes. The machine's memory use
peaked at 44 GB of 47 while the timing sessions of every mode and corner ran
side by side.

The verdict was SIGNOFF FAIL. Seven checks failed only because their rows in
``signoff/pending`` were stale: equiv, routing, power, drc, electrical,
constrained and exceptions all passed on this layout, and the command asks
for the rows to be removed. The open items were gatesim, ir, slack, clocks,
sdc and record.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - setup at FF (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - func
     - -12.8 (5 of 31,139 ends)
     - +67.4
     - +2.6
     - +0.9
   * - shift
     - +823.4
     - +902.4
     - +2.6
     - +0.9
   * - capture
     - -12.8 (5 ends)
     - +67.4
     - +2.6
     - +0.9
   * - bist
     - -12.8 (5 ends)
     - +67.4
     - +2.6
     - +0.9

Capture mode now fails only at the pixel inputs, as functional mode does, so
the registered bypass of run 5 has closed the 36.2 ps miss of run 4.

Open items
----------

- slack. ``pix_data[49]`` to ``u_input.port_data[49]`` misses setup at SS by
  12.8 ps, and 5 ends miss by 27.7 ps in all.
- clocks. The pixel input registers, which the flow clocks early to close
  hold at FF, are up to 48.1 ps before the mean arrival at SS (at most
  34.0 ps, 5% of the period), on 16 of 926 port registers. The buffers that
  clock them give a slew of 96.7 ps at TT (at most 60) on 66 pins.
- sdc. Against the mean clock arrival the pixel inputs read
  ``[0.01, 0.4898]`` ns, where the bar is a minimum of at most 0 and a
  maximum of at least 0.4898 ns (72% of the period).
- ir. 1.92% on VDD (13.5 mV at ``u_store.u_bank3_0.u_macro``) and 1.28% on
  VSS, against 0.8%. The power is 183.1 mW at TT, of which 129.5 mW is in the
  register files (estimate, typical-only views). These settings still counted
  the kit's register-file power beside the specification's 1.2 mW a macro;
  the second pass of run 6 takes the estimate alone.
- gatesim. Every run failed at 2 ns from every start, on the arbiter's
  row-check assertion in the top's RTL, before reset had acted. With the
  testbench of commit ``0119756``, whose assertions wait for the first reset,
  4 of 24 items pass (a separate ``--only gatesim`` run): the runs from seed
  2, seed 3 and all ones pass, and from seed 1 every run fails with STATUS
  reading 0x1F after reset (BIST running), so some state survives reset.
  The cause was the BIST start synchronizer, which reset to 0 while the
  TAP's request could still be high, so a run started after the clk reset.
  With the fix of commit ``592930c`` the gatesim check on an engine rebuilt
  at commit ``136c376`` passed 48 of 48 runs on each netlist.
- record. ``runs/signoff.csv`` needs a run with ``--record``.

Passed
------

lock, placement, size (58,586 cells against 130,000 planned), design,
structure, grid, macros, crossings, equiv, bench, coverage (99.3% of lines,
99.2% of branches), lvs, parasitics, electrical, corners, rtl (593 of 45,993
compare points rest on random cycles, not proof), mutants (27 of 30 and 19 of
20), routing (0 violations, 0 opens, 0 shorts), drc (0 judged violations;
30,094 markers in rules that stock blocks break too), power (100% of pins
annotated), constrained, exceptions and goals (``mb_cycles_over_budget``
-6.2).

Other figures of the same run: 71,368 placed cells, 63.2% utilization,
659,327 um of wire, clock latency 257.5 ps at SS and clock skew 65.6 ps.
