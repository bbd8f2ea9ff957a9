source $::env(FLOW_DIR)/load.tcl

# REGIONS
set regions $::env(FLOW_DIR)/regions_$level.tcl
if {[file exists $regions]} {
  source $regions
}

# GLOBAL PLACEMENT
# Scan nets are not stitched yet, so only the mission logic pulls on the
# flops, and the chains then follow where the flops were put.
set_wire_rc -clock -layer M5
global_placement -density $place_density -timing_driven -routability_driven

save_stage 4_global_place
