Run 8: extracted wires in the timer, early pixel input clocks, the top's trunk
==============================================================================

The final, ECO and view stages of the engine extracted the routed wires but
never handed them to the timer, which takes an extraction only from a SPEF
file. The "extracted" figures of runs 4 and 5 in the runs table therefore
timed the routed engine without wire delay, the ECO repaired against that
timing, and the engine views had no wire in their clock tree paths (100 to
171 ps at SS, against 155 to 234 ps with the wires now). The run 4 note that
extraction read hold 15 to 20 ps worse than the estimates came from the same
fault. We now write and read the SPEF in each of these stages and read the
SDC again after it, so that the port budgets count from the extracted mean
clock arrival. On the same layout the estimates then came within 8 ps of
the extraction, and the hold margins went down from 15 and 10 ps to 5 ps.

Engine
------

With the wires counted, the pixel inputs held the worst slack at both
corners. Their input delay counts from a reference register near the mean
clock arrival, and the 5% derates act on its whole latency and on the whole
latency of the capturing register, because the two share no path that the
timer credits. The reference register also sits 11 ps after the mean at SS
and 5 ps before it at FF. Hold at FF then needs the capturing register about
11 ps ahead of the reference, while every delay cell on the input costs
about two and a half times its FF delay in setup at SS. The fixes:

- The pixel input registers hang in groups of 16 on their own clock buffers,
  tapped from the net one or two levels above their leaf and sized for a
  lead of 24 ps at SS and 14 ps at FF over the mean (sign-off allows 30).
- The ECO takes the hold buffers off every input, sizes the group buffers
  again on the extracted wires and repairs setup and hold twice, hold last.
- The pixel inputs' hold budget counts 10 ps of the top's north-band
  buffer (BUFx4, at least 12 ps at FF), since the setup budget already
  counts that buffer.
- The pixel input registers are held in a band of 16 rows under the north
  pins. Left free, the placer had drawn some of them 90 um south, and the
  wire from the pin cost 60 ps at SS.
- The scan outputs get their port buffer by hand, since the port buffering
  skips them behind their constant chain-end gates.

The engine below is the RTL of commit ``ebc0d23`` (the registered scan
bypass of run 5) with the flow of commit ``d17e5d0``, built from synthesis
at 8 threads. Setup and hold are the flow's own timer, on placement
estimates up to the tree, global-route estimates at global route and the
extracted SPEF after routing. TNS is over both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS SS / FF, TNS (ps)
     - hold WNS SS / FF, TNS (ps)
     - other
   * - detailed placement
     - 32
     - +12.1 / not timed, 0
     - not timed
     - 60% utilization, 10.8% SLVT
   * - clock tree
     - 263
     - +0.2 / +85.9, 0
     - +5.7 / -2.4, -41.9
     - 62% utilization
   * - global route
     - 47
     - -10.0 / +84.9, -104.8
     - +17.4 / +2.8, 0
     - 67 gcell edges over the adjusted capacity by 70 tracks, all with free tracks
   * - detailed route
     - 31
     - not timed
     - not timed
     - 0 violations
   * - final, extracted
     - 19
     - -10.3 / +81.2, -237.8
     - +16.5 / +6.4, 0
     -
   * - ECO, extracted
     - 70
     - +0.1 / +86.8, 0
     - +5.9 / -1.5, -6.7
     - 0 violations, 64% utilization, 2.3% hold buffers

The ECO leaves hold at FF short on six pixel input registers that setup
repair had sized up, for example::

  pix_data[42] (in)                                   0.7   146.1
  input6109/Y (BUFx4_ASAP7_75t_R)                    16.9   163.0
  u_input.port_data[42]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)      163.1
  u_input.port_data[42]$_DFF_P_/CLK                  151.4 (clock)
  library hold time                                   5.2   164.6
  slack (VIOLATED)                                         -1.5

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 as recorded (no wires in the timer)
     - run 4 flow, first layout of this session, on its SPEF
     - this run, ECO
   * - RTL
     - ``e99f59c``
     - ``f61f2d2``
     - ``ebc0d23``
   * - setup WNS / TNS at SS (ps)
     - -7.0 / -286
     - -30.2 / -982 (final stage)
     - +0.1 / 0
   * - hold WNS at FF (ps)
     - -5.0
     - -6.7 (final stage)
     - -1.5 (6 ends, -6.7 total)
   * - hold buffers
     - 3.3%
     - 3.0%
     - 2.3%
   * - engine insertion, mean register at SS / FF (ps)
     - not measured
     - not measured
     - 209.8 / 125.8

Run 7, sign-off on the layout of commit ``c266cc4`` (this flow before the
band and the tap change), read setup -12.8 ps at SS on ``pix_data[49]``, whose
register the placer had drawn south, pixel registers up to 48.1 ps ahead of
the mean at SS against 34 ps, 96.7 ps of clock slew at TT behind the group
buffers against 60 ps, and a pixel hold budget of 10 ps where the sign-off
configuration allows none. The band and the taps one or two levels up answer
the first two. After the ECO of this run every group buffer is a BUFx8 or a
BUFx12f, but the tree stage may still pick a slow one, and the configuration
does not yet follow the plan's hold budget.

The project's physical check on the ECO database passed the clock tree,
the hold buffers (2.31%) and the skew (48.7 ps over 14,404 flops, limit 60),
and failed the utilization: 63.8% against 57% to 61%. Placement ends at 60%,
and the tree, the repairs and the hold buffers add the rest. The flow gate
(``make gate-engine``) passed every check but slack, which it reads as hold
-4.9 ps at FF in each mode. Its session reads the SDC before the extraction,
so its reference register is the one nearest the mean without wires.

Cluster
-------

The top's clock enters at the south centre and climbs to a bar 10.8 um
under the engines, which splits at the die's middle and again between each
pair of engines. Each of its four leaves drives one engine's clk pin and the
top's sinks in that quarter of the die, and the tree builder works below
the leaves and below every clock gate and inverter. It balances the top's
registers to the latest register of the engine model, so a chain of
buffers at each clk pin then brings the engine's mean register, pin arrival
plus the views' mean insertion (209.8 ps at SS, 125.8 ps at FF), onto the
mean of the top's registers. The TAP's falling-edge registers hung on one
inverter whose net got no tree, with a clock slew of 1.7 ns, until nets
behind inverters were listed for the tree as well.

At the tree the scan inputs failed the clk to hclk bound by 304 ps. They are
timed against clk, every chain's head begins with hclk registers, and the
bound, which ignores clock latency, still counted the 615 ps latency of the
input delay's reference register. They are now timed against hclk.

The top (RTL of commit ``ebc0d23``, engine views of this run) went through
the clock tree twice, and global routing overflowed both times, so we did
not start detailed routing. In the first pass the placer had filled the
10 um channel between engines 1 and 2 with 4,000 cells of the arbiter, the
above-row store and the BIST controller, pushed out of the arbiter region.
Global routing then overflowed up that channel and round the arbiter,
vertically at x 400 to 450 um over y 175 to 225 um and in the SRAM band's
middle gap. The second pass put soft placement blockages over the three
channels between engines, which the flow does not keep. That cleared the
channel, and the overflow moved into the SRAM band round the arbiter (x 350
to 550 um, y 50 to 125 um), mostly vertical, where every engine's above-row
bus and all sixteen SRAMs meet the arbiter in the 52 um gap between pairs 3
and 4.

.. list-table::
   :header-rows: 1

   * - stage
     - first pass
     - second pass, channels blocked
   * - detailed placement, setup WNS / TNS at SS (ps)
     - -34.3 / -83
     - -9.4 / -54
   * - cells in the middle channel after placement
     - 3,996
     - 591
   * - clock tree, time (s)
     - 724
     - 763
   * - clock tree, setup WNS SS / FF, TNS (ps)
     - -9.9 / +92.9, -671
     - -77.6 / +79.5, -53,096
   * - clock tree, hold WNS SS / FF, TNS (ps)
     - -17.9 / -16.8, -9,315
     - +14.7 / +0.8, 0
   * - engines' mean register against the top's mean, SS / FF (ps)
     - -1.9 to +1.6 / +3.0 to +6.0, one BUFx4 each
     - +0.7 to +3.3 / -1.3 to +1.6, two or three buffers each
   * - hold buffers after the tree
     - 4.3%
     - 4.7%
   * - global route, first routes
     - 359,240 tracks over on 139,302 gcell edges
     - 389,713 tracks over on 135,571 gcell edges
   * - global route, after the rounds that removed congestion
     - 39,443 tracks on 29,514 edges when stopped
     - 30,633 tracks on 24,368 edges after 881 s, and the stage stopped (GRT-0116)
   * - utilization
     - 51%
     - 51%

Global routing reserved a quarter of every layer from M2 to M7. On the tree
of the second pass, a router run outside the flow without timing, with a
tenth reserved on M4 to M6 and a twentieth on M7, left 1,663 tracks over on
1,562 gcell edges after 177 s, still round the arbiter. The flow now reserves
those shares. On the first pass's layout, which the flow rebuilt the same to
the clock tree, they left 9,487 tracks over on 7,723 edges (131 s, GRT-0116),
nearly all up the channel between engines 1 and 2.

In the first pass the pixel inputs missed setup and hold at SS together
(-9.7 and -17.9 ps), because the input delay counts from a reference
register at 544 ps of latency at SS and the engine's pixel registers sit at
about the same latency, so the 5% derates take about 54 ps from each check
at the top, against 21 ps in the engine alone. In the second pass the
arbiter's wavefront registers, the BIST fail returns and the spine response
slices missed setup by 60 to 78 ps: the registers that the channel held are
now farther apart, and the arbiter straddles the boundary between the
quarters of leaves 1 and 2, whose trees the tree builder balances each on
its own. The worst path launches at 548 ps on leaf 1 and captures at 457 ps
on leaf 2, and shares only the trunk down to its centre buffer (14 ps of
common-path credit)::

  clock_trunk_centre/Y (BUFx16f_ASAP7_75t_L)                       112.3
  clock_leaf_1/Y (BUFx16f_ASAP7_75t_L)                             247.6
  u_above_store.u_arbiter.gen_wavefront[0].head_col_q[1]$_DFF_P_/CLK 548.5
  u_above_store.u_arbiter.gen_wavefront[0].col_reached_q[1]$_DFF_P_/D 1177.7
  clock_leaf_2/Y (BUFx16f_ASAP7_75t_L)                             902.0
  u_above_store.u_arbiter.gen_wavefront[0].col_reached_q[1]$_DFF_P_/CLK 1137.0
  slack (VIOLATED)                                                  -77.6

The SRAM clock pins led their launch registers by 83 to 101 ps at SS and 51
to 68 ps at FF in the first pass, well beyond the 20 to 30 ps of the plan, because every free clock
net above their launch registers' clock gates is at least that early.

Not run on the cluster: detailed routing, fill, extraction, the GDS merge,
the ECO and every sign-off check. The engine's whole sign-off run was not
started.

.. image:: dbf_engine_routed_r08.png
   :alt: run 8, dbf_engine after the ECO (cells only, drawn by flow/picture.py from final.def)
