set corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FLOW_DIR)/reports.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# MACRO CLOCK PINS
# The macros come off the clock before the tree is built, because the tree
# builder would balance them with the registers. They are hung on the tree
# again below, early by the tap lead.
set macro_clock_pins [detach_macro_clocks $block $macro_master $macro_clock_names]

# CLOCK GATES
# Each gate drives its registers without a tree of its own, sized for their
# number, so that a gated register is not a buffer level deeper than a free
# one. At the top, a gate is first copied for each square of its registers.
if {[info exists clock_gate_clone_pitch]} {
  set report [open $level_dir/reports/clock_gate_clones.rpt w]
  puts $report [clone_clock_gates $block $clock_gate_clone_pitch]
  close $report
}
if {[info exists clock_gate_sizes]} {
  set report [open $level_dir/reports/clock_gate_sizes.rpt w]
  puts $report [size_clock_gates $block $clock_gate_sizes]
  close $report
  detailed_placement
}

# TRUNK
# Where the level has partitions, an H trunk takes the clock from its port to
# a leaf beside each partition's clock pin, on wires of double width and
# spacing. Each leaf also drives a column buffer, under which a tree takes
# the level's own registers nearest that leaf. The columns are balanced to
# each other and to the insertion delay in the partitions' views after the
# trees are built.
set tree_args {}
if {[info exists partitions]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  lassign [build_clock_trunk $block $clock_port $partitions $partition_clock_pin \
    $clock_bar_drop $clock_trunk_buffer $clock_column_buffer] trunk_nets columns bands
  set columns [concat $columns $bands]
  create_ndr -name clock_trunk -width *2 -spacing *2
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  set tree_nets [concat [lmap net $columns {$net getName}] $other_clock_ports]
  foreach net [clock_nets_below [lmap port $other_clock_ports {$block findNet $port}]] {
    lappend tree_nets [$net getName]
  }
  set tree_args [list -clk_nets $tree_nets]
}

# TREE
# The tree's cells may be of a Vt that the level keeps from repair.
unset_dont_use [concat $clock_buffers [list $clock_root_buffer]]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_inverters -apply_ndr $clock_ndr {*}$tree_args
set_dont_use $dont_use
set ::clock_tree_built 1
estimate_parasitics -placement

# PARTITION CLOCK PINS
if {[info exists partitions]} {
  set report [open $level_dir/reports/partition_clocks.rpt w]
  puts $report [join [delay_column_clocks $block $columns $partitions $partition_clock_pin $partition_insertions \
    $partition_delay_buffers $column_delay_most] \n]
  puts $report [join [delay_partition_clocks $block $partitions $partition_clock_pin $partition_insertions \
    $partition_delay_buffers $partition_delay_most $partition_clock_aim] \n]
  close $report
  set_dont_touch [get_cells {clock_trunk_* clock_leaf_* clock_column_* clock_band_*}]
  report_clock_balance $partitions $partition_clock_pin $partition_insertions $level_dir/reports/clock_balance.rpt
}

# PORT REGISTER CLOCKS
# The input delay's reference pin gets no common-path credit against the
# capturing register, so the 5% derates act on the whole latency. Registers
# that capture the pixel inputs are clocked a little early, so that hold at
# FF closes without delay cells, which would cost two and a half times
# their FF delay in setup at SS.
if {[info exists port_clock_ports]} {
  set report [open $level_dir/reports/port_clocks.rpt w]
  puts $report [join [attach_port_clocks $block [port_capture_clocks $block $port_clock_ports] \
    $port_clock_lead $port_clock_lead_limit $port_clock_group $port_clock_buffers $port_clock_levels] \n]
  close $report
}

# EARLY MACRO TAPS
attach_macro_clocks $block $macro_clock_pins $clock_tap_lead $macro_clock_buffer $macro_tap_buffers
report_macro_taps $block $macro_clock_pins $level_dir/reports/macro_taps.rpt

# EMPTY CLOCK LEAVES
# Leaves whose registers all went to the port taps drive nothing.
if {$level eq "dbf_engine"} {
  set removed [lindex [remove_unloaded_clock_buffers $block] 0]
  set report [open $level_dir/reports/clock_buffers_removed.rpt w]
  puts $report "after the taps: [llength $removed] [join $removed]"
  close $report
}
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that its port delays count from the mean clock
# arrival of the built tree.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NETS KEPT FROM REPAIR
# Hold into the partitions' pixel pins misses by about 20 ps at FF while
# their setup at SS is only a few picoseconds clear, so hold buffers there
# trade one miss for the other (7,712 of them at global route). The nets
# from those ports through their port buffers are left as they are, here
# and in later stages.
if {[info exists repair_kept_ports]} {
  set kept 0
  foreach net [port_buffer_nets $block $repair_kept_ports] {
    $net setDoNotTouch 1
    incr kept
  }
  puts "$kept nets kept from repair"
}

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $repair_hold_margin
if {$level eq "dbf_engine"} {
  set removed [lindex [remove_unloaded_clock_buffers $block] 0]
  set report [open $level_dir/reports/clock_buffers_removed.rpt a]
  puts $report "after repair: [llength $removed] [join $removed]"
  close $report
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $level_dir/reports/clock_tree_timing.rpt
report_stage_timing $report
report_hold_buffers $block $report

save_stage 7_clock_tree
