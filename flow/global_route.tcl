set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $level_dir/reports/global_route_before_repair.rpt

# TIMING REPAIR
# Wire lengths are now those of the routes, so setup and hold are repaired
# again and the moved cells routed afresh.
global_route -start_incremental
if {![info exists route_repair_design] || $route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $repair_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_after_repair.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing on
# ASAP7; it stays for the rule decks that have them.
set antenna_count [check_antennas -report_file $level_dir/reports/antenna_global.rpt]
if {$antenna_count > 0} {
  repair_antennas $antenna_diode
  check_antennas -report_file $level_dir/reports/antenna_global_repaired.rpt
}

# REPORTS
estimate_parasitics -global_routing
set report $level_dir/reports/global_route_timing.rpt
report_stage_timing $report
report_hold_buffers $block $report

save_stage 8_global_route
