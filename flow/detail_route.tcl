set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
detailed_route -output_drc $level_dir/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# ANTENNAS
check_antennas -report_file $level_dir/reports/antenna_route.rpt

save_stage 9_detail_route
