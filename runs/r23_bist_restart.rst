Run 23: the top laid out again after the BIST restart repair
============================================================

Run 23 rebuilds the top from synthesis through the ECO and GDS at 8 layout
threads, on the RTL of commit ``7aef471``, in a build folder that held run
22's engine. The engine's layout is run 22's: its netlist at two filter
units is the same, byte for byte, as that of run 22 (see below), so no
engine stage ran again. The top's RTL changed in two places:

- Each BIST sequencer holds the collar clear for the read-to-flag delay
  (two cycles for the engine macros, three for the above-row store), where
  it was one cycle. A read of the old run issued in the cycle of a restart
  reached the store's two-step compare one cycle after the clear and could
  set that macro's flag again. The BIST control unit bench now sweeps a
  restart across a March read; on the one-cycle clear it read flags
  ``{70, 77}`` where ``{77}`` was due, and it passes on the repair.
- ``done`` passes one register on its way from the five sequencers, which
  stand apart along the spine. Run 22's top missed setup there by 12.8 ps
  on a 400 ps wire.

The engine's rate repair at four filter units (commit ``15a495a``) is
elaborated only above two units. Synthesis of the engine at two units gives
the same ``synth.v`` as before it (same MD5), and so does the top's.

Top
---

The ECO's last report (``reports/11_eco_timing.rpt``)::

  worst slack max -6.4
  tns max -111.7
  worst slack min 1.8
  gen_pixel[1].u_slice.skid_data[235]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1066.5 1072.8   -6.4 (VIOLATED)
  gen_pixel[1].u_slice.out_data[247]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1064.5 1070.7   -6.3 (VIOLATED)
  gen_pixel[0].u_slice.skid_data[117]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1064.9 1066.8   -1.9 (VIOLATED)

The flow gate::

  PENDING slack: setup/func/ss -6.4, setup/capture/ss -6.4, setup/bist/ss -6.4, setup/jtag/ss -6.4; listed as flow_slack_dbf_cluster
  PENDING drc: 1 violations in build/dbf_cluster/reports/eco_route_drc.rpt (Metal Spacing 1); listed as flow_drc_dbf_cluster
  gate of dbf_cluster: passed

.. list-table::
   :header-rows: 1

   * - figure (flow gate, sign-off extraction)
     - run 22
     - run 23
   * - setup at SS, func (ps)
     - -12.8
     - -6.4
   * - setup TNS at SS (ps)
     - -610.3
     - -111.7
   * - hold at FF (ps)
     - -3.5
     - +1.8
   * - worst endpoints
     - ``u_bist_ctrl.done``, pixel slice 0, ``clk_rdata[4]``
     - pixel slices 1 and 0
   * - router faults
     - 1 (M4 at ``u_engine3``)
     - 1 (M4 at ``u_engine3``, same place)

The ``done`` path and ``clk_rdata[4]`` are gone from the list. What is left
is the pixel window: the same slice registers miss setup at SS and come
within 2 ps of hold at FF. The north band's clock chains reach -2.9 to
-9.9 ps at SS and +0.8 to +6.9 ps at FF (top mean minus band registers)
against aims of -8 and +5, and the wider engines leave the band's slices
less room than in run 21. The router's one fault is M4 spacing between a
top net and engine 3's abstract, where run 22 had it too.

A trial ECO kept the pixel inputs' stems (from the port through its
buffers) from repair, so that hold would be mended on the skid branch
alone and the output branch would lose its stem hold buffers. Kept for the
whole stage (on run 22's routed top), it left 167 hold misses of up to
26.9 ps on estimates, where skid registers sit on the stem, and it was
stopped. Released for a last hold repair after the first rounds (on this
run's routed top, at 5 threads beside the same ECO without it), it read
-13.9 ps of setup on the sign-off extraction before its last round,
against -6.4 ps without it. It was not kept.

Sign-off
--------

The top's sign-off on the same build, run with every check but drc, bench,
coverage, mutants, gatesim, record and the project checks
(``--only``, so the verdict is PARTIAL)::

  PASS  crossings    19 of 19 items passed
  PASS  electrical   31 of 31 items passed
  OPEN  slack        92 of 96 items passed
          fail setup/func/SS: -0.006819 ns (at least 0), pix1_data[235] to gen_pixel[1].u_slice.skid_data[235]$_DFFE_PP_/D; 117 of 44921 endpoints miss, by 0.1513 ns in all
  PASS  lvs          7 of 7 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 1.863 % (at most 1.6), 11.7 mV at macro_clock_tap_4 (537.354, 127.17)
          fail drop/VSS: 2.0276 % (at most 1.6), 12.8 mV at macro_clock_tap_12 (363.825, 109.08)

Lock, size, design, structure, equivalence, RTL, grid, power, macros,
placement, parasitics and corners pass too. Sign-off's setup miss (6.8 ps)
is close to the flow's (6.4 ps), on the same slices. The IR drop rose from
run 21's 1.49% and 1.30% on the same grid. The drop is worst at the SRAM
clock taps in the spine, and the bench's power window moved with the new
bench cases (1,907.6 to 3,036.9 ns, against 1,572.9 to 2,696.0 ns). Which of
the two raised it is not traced. Both stand in the pending list.

The routing, clocks, sdc, constrained, exceptions and goals checks had not
reported when this record was written.

Not run
-------

- The engine's whole sign-off: its layout and netlist are run 22's, which
  is recorded in ``runs/r22_rtl_repairs.rst``.
- Power and IR under the BIST load, at both levels.
