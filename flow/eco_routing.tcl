# Legalization and routing of the cells that an ECO adds, resizes or moves.
# Sourced by the ECO stages after the design is loaded.

# Cells that kept their size are locked, so that only new and resized cells
# move in legalization.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

# Master and place of each placed cell, before an edit.
proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return $cells
}

# SHORTS
# Extraction refuses a layout with a short, and the router left two on M6
# between rerouted nets in a trial on the run 10 top. The nets of each short
# lose their wires and are routed again, in up to two rounds.
proc short_nets {report} {
  set nets {}
  set in_short 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set in_short [expr {[string trim $kind] eq "Short"}]
    } elseif {$in_short && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return $nets
}

# Legalizes new and resized cells and routes again the nets of new, resized
# or moved cells, of the cells beside a removed buffer (neighbours) and the
# nets given. Vt twins share their pins, so a swap between them keeps the
# wires. Global routing must have been started incrementally before the edit.
proc route_changes {block before neighbours reroute drc_report} {
  global min_routing_layer max_routing_layer min_clock_layer max_clock_layer
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[footprint [[$inst getMaster] getName]] eq [footprint [lindex [dict get $before $name] 0]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && ![dict exists $neighbours $name]} {
      lassign [dict get $before $name] master location
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

  for {set round 1} {$round <= 2} {incr round} {
    set names [short_nets $drc_report]
    if {[llength $names] == 0} break
    puts "eco: round $round, [llength $names] nets in shorts routed again: [join $names]"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  }
}
