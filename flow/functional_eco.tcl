# FUNCTIONAL ECO
# Carries an RTL change into a routed database: the edits that
# flow/functional_eco.py writes (ECO_EDITS) copy the changed registers'
# cones from the new synthesized netlist, the cells of the old cones that
# are left without loads are removed, the new cells are placed beside the
# cells that they connect and legalized with every other cell locked, and
# their nets are routed. The stage input (STAGE_INPUT) is the routed
# database; the stage is saved as ECO_STAGE.
# The database has its clock tree, and hold is timed at FF as well.
set ::clock_tree_built 1
set corners {SS FF}
source $::env(FLOW_DIR)/load.tcl
set db    [ord::get_db]
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/eco_routing.tcl

# EDIT HELPERS
# Names may be stored with their brackets escaped.
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_make_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  if {[eco_find_inst $name] ne "NULL"} { error "eco: $name exists already" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::eco_new_insts $inst
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [eco_find_inst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  return $iterm
}

# Nets kept from repair (the reset and clock trees) are released for the
# edit of a pin alone.
proc eco_held {net script} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  uplevel 1 $script
  if {$held} { $net setDoNotTouch 1 }
}

proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} { eco_disconnect $inst_name $pin }
  eco_held $net [list $iterm connect $net]
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::eco_reroute [$net getName]
    eco_held $net [list $iterm disconnect]
  }
}

# The net on a pin of the database, or a new one of the given name.
proc eco_pin_net {inst_name pin new_name} {
  set iterm [eco_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    if {$new_name eq ""} { error "eco: $inst_name/$pin has no net" }
    set net [eco_net $new_name]
    $iterm connect $net
  }
  return $net
}

# An input port's net, or the net after its port buffer where it has one,
# so that new loads sit behind the buffer as the old ones did.
proc eco_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "eco: port $name has no net" }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc eco_old_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the database" }
  return $net
}

# A tie cell of its own for each pin that the new netlist ties.
proc eco_tie {value name load_name} {
  set master_name [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [eco_make_inst $name $master_name]
  set net [eco_net ${name}_net]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::eco_tie_loads [list $inst $load_name]
  return $net
}

# EDIT
set before [placed_cells $block]
set eco_new_insts {}
set eco_reroute {}
set eco_tie_loads {}
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $eco_new_insts] cells made, [llength $eco_old_cone] old cone cells listed"

# Cells of the old cones that drive nothing now are removed, until none is
# left; a net left with no pin goes with them.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name $eco_old_cone {
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
    if {$loaded} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    foreach net $nets { $net setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        lappend eco_reroute [$net getName]
      }
    }
    incr removed
    set changed 1
  }
}
puts "eco: $removed cells of the old cones removed"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that share its
# nets, in a few rounds so that cells among new cells follow them; a tie
# cell starts at its load. Legalization then moves only the new cells.
set placed_xy {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    dict set placed_xy [$inst getName] [$inst getLocation]
  }
}
set new_names [lmap inst $eco_new_insts {$inst getName}]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 64} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name eq [$inst getName] || ![dict exists $placed_xy $name]} continue
        lassign [dict get $placed_xy $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set placed_xy [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
set unplaced 0
foreach inst $eco_new_insts {
  if {![dict exists $placed_xy [$inst getName]]} {
    incr unplaced
    continue
  }
  lassign [dict get $placed_xy [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} { error "eco: $unplaced new cells have no placed neighbour" }
global_connect

# ELECTRICAL REPAIR
# The copied cones come from the netlist before any repair, and some of
# their nets now run across the die (the flags' gating reaches 80 cells): a
# first ECO left 3.45 ns of slew and 218.9 fF on them in sign-off. The nets
# that new cells drive, and those that new cells load from registers of the
# changed module (ECO_MODULE), are repaired alone, every other net kept from
# it: with only the first kind, a TAP register's output into a new cell far
# away kept 0.41 ns of slew against 0.32, and with every net that new cells
# load, repair buffered the clk domain's flag outputs too and the routes
# around them cost 6.9 ps of setup at SS on an SRAM pair's write data.
set new_set {}
foreach name $new_names {
  dict set new_set $name 1
}
set free 0
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set touched 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $new_set [[$iterm getInst] getName]]} {
      set touched 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$touched && ([dict exists $new_set $driver] || [string match "$::env(ECO_MODULE).*" $driver])} {
    incr free
  } else {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "eco: $free nets of new cells repaired alone"
repair_design
foreach net $held {
  $net setDoNotTouch 0
}

# The nets of removed cells and of disconnected pins are routed again with
# those of the new and moved cells.
set reroute {}
foreach name [lsort -unique $eco_reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { lappend reroute $net }
}
route_changes $block $before {} $reroute $level_dir/reports/${stage}_route_drc.rpt
check_antennas -report_file $level_dir/reports/antenna_${stage}.rpt

finish_stage $block $stage
