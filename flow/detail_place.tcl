source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# Ports under case analysis are skipped by the port buffering, so the test
# controls get their buffer by hand: they switch in the test modes.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $case_ports {
  set net [[$block findBTerm $port] getNet]
  set location [[$block findBTerm $port] getBBox]
  set x [expr {([$location xMin] + [$location xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$location yMin] + [$location yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$port -net_name port_net_$port
}

# ELECTRICAL REPAIR
# The scan enable is held by case analysis in this mode, and is buffered
# all the same because it fans out to every scan flop and clock gate.
repair_design -case_ports
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $level_dir/reports/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_failing_paths -format tsv -max_count 200 -file $level_dir/reports/failing_paths.tsv
report_design_area >> $report

save_stage 6_detail_place
