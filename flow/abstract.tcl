source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# PARASITICS
# A routed block is timed with its built tree and extracted wires, a placed
# one by estimates.
if {$routed} {
  source $::env(FLOW_DIR)/reports.tcl
  time_extracted_wires $level_dir/abstract_$::env(VIEW_CORNER).spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output.
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $level_dir/${design}_$::env(VIEW_CORNER).lib

# PHYSICAL VIEW
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
