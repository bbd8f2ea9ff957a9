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

# Adds to a region's group, level by level up to the given depth, each
# logic cell whose every load is already in the group; returns how many joined.
proc add_input_cones {name levels} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set frontier [$group getInsts]
  set added 0
  for {set level 1} {$level <= $levels && [llength $frontier] > 0} {incr level} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set cell [$driver getInst]
            if {![dict exists $members [$cell getName]]} {
              dict set candidates [$cell getName] $cell
            }
          }
        }
      }
    }
    set frontier {}
    foreach cell [dict values $candidates] {
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential] || [$cell getGroup] ne "NULL"} continue
      set inside 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set inside 0
            break
          }
        }
      }
      if {$inside} {
        lappend frontier $cell
      }
    }
    foreach cell $frontier {
      $group addInst $cell
      dict set members [$cell getName] 1
      incr added
    }
  }
  return $added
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
