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

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_inverters -apply_ndr $clock_ndr
estimate_parasitics -placement

# EARLY MACRO TAPS
attach_macro_clocks $block $macro_clock_pins $clock_tap_lead $macro_clock_buffer $macro_tap_buffers
report_macro_taps $block $macro_clock_pins $level_dir/reports/macro_taps.rpt
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that its port delays count from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $level_dir/reports/clock_tree_timing.rpt
report_stage_timing $report
report_hold_buffers $block $report

save_stage 7_clock_tree
