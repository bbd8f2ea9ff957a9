source $::env(FLOW_DIR)/load.tcl

# REGIONS
# An inclusive region of boxes in microns for the instances whose names
# match the pattern; returns how many joined it.
proc make_region {name boxes pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance matches $pattern"
  }
  return $members
}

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
