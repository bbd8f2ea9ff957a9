# PLACEMENT
set placement_report $::env(GATE_DIR)/placement.rpt
file delete $placement_report
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  puts $out "placement_error [string map {\n { }} $message]"
}
if {[file exists $placement_report] && [file size $placement_report] > 0} {
  puts $out "placement_report $placement_report"
}

# MACROS
# A block must be placed and fixed, in one of the four orientations that
# keep its pins on their tracks, on the manufacturing grid, inside the
# core and clear of every other block.
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  lassign [$inst getLocation] x y
  puts $out [format "macro %s %s %s %s %.3f %.3f" $name [[$inst getMaster] getName] $status $orientation \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$status ni {FIRM LOCKED COVER}} {
    puts $out "macro_fault $name status $status"
    continue
  }
  if {$orientation ni {R0 MX MY R180}} {
    puts $out "macro_fault $name orientation $orientation"
  }
  if {$x % $grid || $y % $grid} {
    puts $out "macro_fault $name off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $out "macro_fault $name outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts $out "macro_fault [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts $out "macros [llength $macros]"

# SUPPLY
# Every supply pin of every instance must be on a supply net of its own
# kind, and the grid of each supply net must hang together.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts $out "supply_fault [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
      puts $out "supply_fault [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType])"
    }
  }
}
puts $out "supply_pins $supply_pins"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {[llength [$net getSWires]] == 0} {
    puts $out "supply_fault $name has no grid"
    continue
  }
  set error_file $::env(GATE_DIR)/grid_$name.rpt
  if {[catch {check_power_grid -net $name -error_file $error_file} connected] || $connected != 1} {
    puts $out "supply_fault $name grid not connected ([string map {\n { }} $connected]), see $error_file"
  }
}

# ROUTING
# Every signal net with two or more pins must have wires once the level is
# routed. Opens inside a wire are left to sign-off's routing check.
if {$stage_number >= 9} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      puts $out "unrouted [$net getName]"
    } else {
      incr routed
    }
  }
  puts $out "routed_nets $routed"
}
