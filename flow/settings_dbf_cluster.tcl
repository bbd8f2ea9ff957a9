# DESIGN
set design          dbf_cluster
set engine_dir      [file join [file dirname $level_dir] dbf_engine]
set extra_lefs      [list $platform_dir/lef/fakeram_256x128.lef $engine_dir/dbf_engine.lef]
set extra_libs      [list $platform_dir/lib/NLDM/fakeram_256x128.lib $engine_dir/dbf_engine_%corner%.lib]   ;# %corner% is ss or ff
set site            asap7sc7p5t

# FLOORPLAN
set aspect_ratio    3.0           ;# die width over height
set partition_master dbf_engine
set partitions      {u_engine0 u_engine1 u_engine2 u_engine3}
set engine_channel  10.0          ;# between engines, at most 12
set band_north      8.0           ;# pix port buffers above the engines
set edge_margin     5.0           ;# least room between the engines and the die's side edges
set engine_gap      30.24         ;# room between the engines and the SRAM band for the spine logic and its wiring
set sram_master     fakeram_256x128
set sram_pattern    {gen_macro\\?\[([0-9]+)\\?\]}   ;# index n of u_above_store.gen_macro[n].u_sram.u_macro
set sram_channel    10.0          ;# pin channel on the outer side of each pair
set sram_centre_gap 86.4          ;# two pin channels and the arbiter between pairs 3 and 4
set sram_halo_x     1.08
set sram_halo_y     0.54
set engine_halo     0.54
set x_grid          1.728         ;# common pitch of sites and M4 to M7 tracks
set y_grid          8.64

# PINS
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pins_west       {h* tck trst_n tms tdi tdo test_mode scan_en}
set scan_pin_span   20.0          ;# scan inputs under engine 0, scan outputs at the south-west corner
set pins_south_centre {clk rst_n}
set centre_span     6.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M6            ;# nets above the last buffer of a tree; the others keep the signal layers
set max_clock_layer   M7

# POWER
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set rail_width      0.018
set row_pitch       0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m5_offset       0.3
set strap_clearance 0.2           ;# pins stay this far from an M5 strap pair
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m7_width        0.544
set m7_spacing      0.544
set m7_pitch        10.8
set engine_m7_pitch 2.176         ;# over the engines, a quarter of M7 for each net
set engine_m7_offset 0.5
set bump_pitch      50.0          ;# per rail, the other rail offset by half
set bump_pad        16.0          ;# M9 bundles are as wide as the pads, M8 bundles one strap wider a side
set bundle_width    1.6
set bundle_straps   6
set m8_edge_straps  1             ;# M8 straps beyond the pad on each side of a bundle
set bump_points     3             ;# source points a side under each pad
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance   8.4e-3
set m9_resistance   8.9e-3

# SCAN
set scan_chains     8
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_exclude    {^u_tap\.}    ;# the TAP keeps control during test
set lockup_master   DLLx1_ASAP7_75t_R
set scan_gate_master AND2x2_ASAP7_75t_R  ;# chain ends pass only while scan_en is high
set scan_inverter   INVx1_ASAP7_75t_R
set scan_enable_port scan_en
set scan_head_passes 6           ;# even, so that heads end in the west at engine 0
set scan_tail_passes 9           ;# odd, so that tails run from engine 3 to the west edge
set scan_head_share 0.15          ;# share of the top flops nearest engine 0, in the heads
set head_clock_order {hclk clk}
set tail_clock_order {clk hclk}
set partition_chain_file [file join $engine_dir scan_chains.json]

# PLACEMENT
set slvt_limit      0.28          ;# share of cells
set arbiter_registers {^u_above_store\.u_arbiter\.(issue_|write_select|read_select|rsp_entry)}   ;# held between SRAM pairs 3 and 4
set place_density   0.5
set released_regions {arbiter}   ;# held through placement, released before the clock tree
set arbiter_cone_levels 12       ;# logic levels ahead of the arbiter's registers that join its region
set arbiter_inset   0.5          ;# um the arbiter's region keeps clear of the SRAM pin channels
# Most of the top's paths are bound by wire, so SLVT cells are kept for a
# second repair pass on the paths that still miss.
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_SL}
set late_cells      {*_ASAP7_75t_SL}
set port_buffer     BUFx4_ASAP7_75t_R
set case_ports      {scan_en test_mode scan_out*}
set repair_setup_margin 0
set repair_passes   40

# CLOCK TREE
set clock_port      clk
set partition_clock_pin clk
set clock_bar_drop  10.8          ;# bar under the engines' south edge, in the gap above the SRAM band
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set other_clock_ports {hclk tck}
set partition_insertions [dict create ss $engine_dir/dbf_engine_ss.insertion ff $engine_dir/dbf_engine_ff.insertion]
set partition_delay_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_L}
set partition_delay_most 4
set partition_clock_aim {ss 0.0 ff 0.0}   ;# top mean minus engine registers, ps
set column_delay_most 6         ;# buffers ahead of a column buffer
set clock_column_buffer BUFx16f_ASAP7_75t_SL
set macro_master    $sram_master
set macro_clock_names {clk}
set clock_tap_lead  25.0          ;# SRAM clock pins ahead of their registers, ps at SS
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_tap_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
                       BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_SL
                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers   {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew  40
# A clock gate whose registers span more than one square of this pitch gets
# a copy for each further square, and every gate moves to its registers (see
# the clock tree stage). At placement estimates the registers' clock spread
# from 478 to 589 ps (5th to 95th percentile) with a latest of 745 ps, and
# then from 452 to 538 ps with a latest of 559 ps. A buffer for each square
# of free registers as well narrowed it to 548 to 620 ps, 75 ps later in all,
# and was left out.
set clock_gate_clone_pitch 50
set clock_gate_sizes {3 ICGx1_ASAP7_75t_SL 8 ICGx2_ASAP7_75t_SL 16 ICGx3_ASAP7_75t_SL 64 ICGx4_ASAP7_75t_SL}   ;# most registers, master
# The scan enable and test mode reach every clock gate and scan flop, and
# trst_n every TAP register. Moved gates left 631 scan enable pins over the
# slew limit in run 11, and trst_n reached 0.98 ns of slew and missed
# recovery by 40.7 ps in bist and jtag mode in run 16, since electrical
# repair passes nets held by case analysis; the ECO repairs these nets alone
# with the case analysis lifted.
set electrical_free_ports {scan_en test_mode trst_n}
set electrical_free_pins {u_engine*/scan_out*}
set rebuilt_reset_ports {trst_n}     ;# see the ECO stage
set reset_tree_buffer     BUFx12f_ASAP7_75t_SL
set reset_tree_leaf_sinks 24           ;# most registers on a leaf buffer
set reset_tree_segment    70.0         ;# um between repeaters
set reset_tree_alpha      0.4          ;# Prim-Dijkstra weight of the path from the port
# Clock gates whose registers see more than this at SS are made larger in
# the ECO; TT slew runs at about 0.7 times SS, against sign-off's 60 ps at TT.
set clock_gate_slew_limit 75.0
set clock_gate_steps {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set clock_ndr       root_only
set repair_hold_margin 5

# ROUTE
# The arbiter's buses cross the SRAM band on M4 to M7, where a quarter held
# back left 30,633 tracks of overflow after the router's rounds, and a tenth
# left 1,663 on the same tree (run 8).
set route_adjustments {M2 0.25 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.05}
# Electrical repair on the global routes asks sharper edges of every net
# into or over the SRAMs and engines than sign-off does, and buffered 44,125
# nets, which cost 2.4 ns of setup. The tree stage's repair stands.
set route_repair_design 0
set antenna_diode   ""

# ECO
set eco_setup_margin 5
set eco_hold_margin 5
# Repair on the routed and extracted top at the end of the ECO. Sign-off
# read the pixel slices 2.3 ps worse in setup and 1.5 ps worse in hold than
# the flow's timer did on the same layout (commit 8265296).
set routed_repair_rounds 6
set routed_setup_margin 4
set routed_hold_margin 3
set slvt_input_ports {pix*_data[*] pix*_valid}   ;# see the ECO stage
# The layout is extracted as sign-off extracts it wherever the flow times
# routed wires (see extraction.tcl): the router's own extraction read the
# east clock trunk 9 ps early at FF (run 20). After the routed repair,
# setup and hold are repaired on that extraction in up to two rounds.
set open_extraction 1
set open_repair_rounds 2
set open_setup_margin 1.0
set open_hold_margin 1.0
# The north band's clock chains aim later than the level's mean at SS and
# earlier at FF, which widens the pixel slices' window at both corners: the
# data from the ports grows by 2.5 to 3.5 ps from FF to SS for each ps at
# FF. Each chain buffer takes one of three flavors, whose delays grow by
# different shares from FF to SS, so that the chain can aim the two corners
# apart (see clock_trunk.tcl). The aim is taken from a trial ECO on run 20's
# routes on the sign-off extraction: with the bands 7 ps late at SS, the
# slices kept 1.1 to 2.9 ps of setup; at FF they kept 1.3 to 7.0 ps of hold
# where the band came 3.7 to 8.9 ps early, and slice 2's band, 2.0 ps late,
# missed by 4.3 ps. In run 25's first build, with the bands' trees in RVT
# (below), the chains reached that aim, 7 to 15 ps late at SS and 3 to 6 ps
# early at FF, and the slices still kept only -8.7 to +0.2 ps of setup at SS
# with 0.4 to 6.4 ps of hold at FF. Each picosecond of hold at FF costs about
# two of setup at SS in hold buffers, so the aim at FF is now 10 ps early.
# The pix_ready outputs, launched from the band, kept 21 to 32 ps of hold at
# FF in that build.
set band_clock_aim  {ss -12.0 ff 10.0}   ;# top mean minus band registers, ps
set band_chain_flavors {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL}
# Each band's tree below its chain is built in SLVT, whose delay grows by
# 1.55 times from FF to SS against about 1.43 for the level's tree, so the
# chain alone could not set a band both late at SS and early at FF: run 24's
# chains of slices 2 and 3 ended at -0.7 and -1.6 ps at SS and +1.1 and
# -3.0 ps at FF. In RVT (1.78 times) the five buffers down to the registers
# add about 49 ps at SS and 19 ps at FF, and the chain then takes out
# the FF part.
set band_tree_flavor R
