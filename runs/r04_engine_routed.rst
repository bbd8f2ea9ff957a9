Run 4: the engine through clock tree, routing and GDS
=====================================================

The engine of run 3 (RTL of commit ``e99f59c``) went on through the new
stages of commit ``ee97c95``: clock tree, global route, detailed route, the
final stage with fill, extraction, GDS and the routed views, and the ECO
stage. The stages ran once each at 8 threads. Timing is the flow's own, from
placement estimates up to global route and from extraction after it.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - other
   * - detailed placement
     - 19
     - +11.9 / 0
     - not timed
     - 60% utilization
   * - clock tree
     - 97
     - +0.5 / 0
     - -10.3 / -942
     - latency 241 to 260 ps, 18.8 ps skew as built
   * - global route
     - 37
     - -9.8 / -1,105
     - -5.8 / -61
     - no overflow
   * - detailed route
     - 22
     - not timed
     - not timed
     - 0 violations
   * - final, extracted
     - 12
     - -3.4 / -32
     - -14.8 / -166
     -
   * - ECO, extracted
     - 46
     - -7.0 / -286
     - -5.0 / -117
     - 0 violations

The routed engine holds about 69,800 cells without taps, fill and macros,
against 63,223 placed, at 63% utilization, and hold buffers take 3.3% of its
cell area. The ECO stage traded setup for hold and left setup worse than the
final stage did.

Sign-off
--------

The whole sign-off run on this layout was stopped after 31 minutes, before
drc, routing, power, ir, clocks, sdc, constrained, exceptions, gatesim,
mutants and equiv had reported, because the machine was short of memory.
Of what reported, these failed:

- slack, func mode: setup -5.0 ps at SS (42 ends) and hold -9.0 ps at FF
  (220 ends), all on the flops that take ``pix_data``. Their clock comes
  about 25 ps later than the mean at FF, where wire is a larger share of the
  path, so the input budget holds at SS and breaks at FF.
- slack, capture mode: setup -36.2 ps at SS (83 ends), from the banks' write
  data through the test bypass into the read crossbar.
- electrical: the eight ``scan_out`` ports leave through their chain-end AND
  gates with no port buffer.

Placement, grid, macros, structure, parasitics, corners, lvs, crossings,
antenna, rtl, design, bench, coverage, size and lock passed.

The early macro clock taps of row R9 reached 20 to 31 ps on 9 of the 16
macros at SS. The top macro of some columns is -3 to +13 ps, because even the
root of the tree is too far from it.

.. image:: dbf_engine_routed.png
   :alt: run 4, dbf_engine routed (cells only)
