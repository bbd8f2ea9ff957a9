Run 5: a registered scan bypass in the bank wrappers
====================================================

The sign-off run on the routed engine of run 4 failed capture-mode setup at
SS by 36.2 ps on 83 ends. Each failing path starts at a bank write register
in ``eng_bank_ports``, runs out to the macro's wrapper, where the test bypass
muxes the write data onto the read data, and comes back into the read
crossbar in the same cycle. The functional read, which starts at the macro,
met the period. The fix gives every ``sram_1r1w_64x64`` a 64-bit copy of its
write data that launches beside the macro, clocked through a clock gate whose
enable is ``test_mode`` delayed by one register.

We built the engine twice from synthesis to the ECO stage with 4 threads,
once from commit ``a5a9fe5`` (the old bypass) and once from ``aceac74``. Timing
below is the flow's own timer at SS, on the routed database with extracted
wires (``extract_parasitics -for_timing``) and the propagated tree, at each
mode's SDC. It is not sign-off's timing, which was not run. The flow's own
stage reports, which the runs table quotes, do not hand their extraction to
the timer and time the routed layout with the router's estimates, so they
differ from the figures here by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - figure
     - old bypass
     - registered bypass
   * - synthesized cells
     - 56,328
     - 58,707
   * - registers
     - 13,364
     - 14,404
   * - clock gates
     - 1,089
     - 1,105
   * - synthesized area, with macros (um2)
     - 12,264.8
     - 12,671.0
   * - core (um)
     - 200.7 x 115.6
     - 207.8 x 115.6
   * - placed design area (um2), utilization
     - 13,961, 60%
     - 14,420, 60%
   * - capture setup at placement, worst bypass path (ps)
     - +31.0
     - +141.0
   * - capture setup routed, WNS / TNS (ps)
     - -33.0 / -2,318
     - -22.3 / -1,673
   * - capture ends failing routed, of them through the bypass
     - 186, 32
     - 144, 0
   * - worst routed bypass path into the read crossbar (ps)
     - -33.0
     - +112.6
   * - functional setup routed, WNS (ps), ends failing
     - -20.6, 154
     - -22.3, 144
   * - worst routed functional read from a macro (ps)
     - +37.4
     - +4.9
   * - shift hold routed at SS and FF, WNS (ps), ends failing
     - -9.4, 110
     - -12.4, 129
   * - unclocked register pins in func and bist mode
     - 0
     - 0

The worst old path, from the capture-mode report::

  u_bank_ports.store_write_data[98]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   164.1   433.7
  _065156_/Y (INVx2_ASAP7_75t_R)                                      108.3   542.0
  _074073_/Y (AO32x1_ASAP7_75t_L)                                     115.9   657.8
  ...
  u_read_xbar.unit_q[226]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)                     904.0
  slack (VIOLATED)                                                    -33.0

With the fix, capture and functional mode fail the same ends, all but two of
them the ``pix_data`` and ``pix_valid`` input registers of the pending slack
item. The other two are ``store_write_data[314]`` and one filter register, at
-0.8 ps each. The functional read from the macro still passes one AO32 for
the bypass mux, and its margin moved with the clock tree's macro taps (the
macro clock arrived 19 ps later in the second build).

Two forms were tried on the way and dropped:

- An enable on the copy alone (``if (test_mode)``). Synthesis kept a
  multiplexer per bit instead of a clock gate, because the enable has no
  timing under case analysis, so the copy was clocked in every cycle
  (59,340 cells).
- A clock gate enabled by the ``test_mode`` port itself (58,300 cells). In
  functional timing the gate is off, so 1,024 copy flops and 6 lockup
  latches were unclocked there, which sign-off's constrained check fails. The
  clock tree, which is built in that mode, left the copy 40 ps late, and
  shift hold at FF failed on 7 of its scan inputs by up to 3.5 ps.

The proof of the routed netlist against the RTL passed (``make equiv-engine``
on ``final.v``, 70 s, with the 3,634 tap cells dropped). The bench on the RTL
and the wrappers' unit bench pass. Not run: sign-off itself, so the pending
slack row keeps the run 4 figure, the gate-level checks and the cluster,
whose outline grows with the engine's 7.1 um.
