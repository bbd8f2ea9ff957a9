source $::env(FLOW_DIR)/load.tcl

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $level_dir/${design}_$::env(VIEW_CORNER).lib

# PHYSICAL VIEW
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
