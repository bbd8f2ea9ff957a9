set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/finish.tcl

set block [ord::get_db_block]

# PARASITICS
# Sign-off's own parasitics are read where a run has left them, else the
# routed wires are extracted here.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner ss $spef_dir/SS.spef
  read_spef -corner ff $spef_dir/FF.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
report_stage_timing $level_dir/reports/eco_before.rpt

# CELLS BEFORE THE EDIT
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# EDIT
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that kept their size are locked, so that only new and resized cells
# move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
detailed_route -output_drc $level_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $level_dir/reports/antenna_eco.rpt

finish_stage $block 11_eco
