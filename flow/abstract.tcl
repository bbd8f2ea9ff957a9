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
  set ::clock_tree_built 1
  read_spef [file rootname $::env(STAGE_INPUT)].spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# TIMING VIEW
# One corner a session, so that each view keeps its own clock-to-output.
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $level_dir/${design}_$::env(VIEW_CORNER).lib

# PHYSICAL VIEW
# Shapes within a micron of the edge are kept as drawn and the rest is
# closed. Closing each layer whole also covered the pins, because the grid's
# M5 straps end 23 nm past the south edge and the blockage took their
# extent, so the top's router shorted to it at every south pin.
set edge_detail 1.0

# The edge band of the layer above the north and south pin rows is closed
# too. The top's router ran M6 inside that band to one south pin
# (ar_wr_data[101]) and dropped a via on it, whose M5 stood 24 nm from the
# closed M5 beside the pin, a spacing fault in every engine (run 13). The
# top then enters these pins in M5 from outside the engine. Closing M4 as
# well, and the layers beside the west and east pins, was tried first, and
# the top's router then met new spacing faults at the engine edges (run 15).
#
# The pin layer is closed along the same bands, short of the corners. The
# writer merges the band's M5 over the pins, and the top's router checks a
# pin against every rectangle of that obstruction that misses the pin. A
# notch anywhere up the engine, as in the north band, thus gave a wide
# rectangle 24 nm beside a south pin, where 72 nm is needed (run 17). Run
# to the corners, the closure met the west and east pins and the top's
# supply wires beside the engine.
if {$::env(VIEW_CORNER) eq "ss"} {
  set tech [$block getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set depth [expr {round($edge_detail * $dbu)}]
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$box yMin] == [$die yMin]} {
          dict lappend spans [list [$die yMin] [expr {[$die yMin] + $depth}] $level] [$box xMin] [$box xMax]
        } elseif {[$box yMax] == [$die yMax]} {
          dict lappend spans [list [expr {[$die yMax] - $depth}] [$die yMax] $level] [$box xMin] [$box xMax]
        }
      }
    }
  }
  dict for {key values} $spans {
    lassign $key low_y high_y level
    set pin_layer [$tech findRoutingLayer $level]
    set low_x [expr {[$die xMin] + $depth}]
    set high_x [expr {[$die xMax] - $depth}]
    odb::dbObstruction_create $block $pin_layer $low_x $low_y $high_x $high_y
    puts [format "closed %s along the edge from %.3f to %.3f um, %.3f to %.3f um" [$pin_layer getName] \
      [expr {$low_x / double($dbu)}] [expr {$high_x / double($dbu)}] [expr {$low_y / double($dbu)}] [expr {$high_y / double($dbu)}]]

    set layer [$tech findRoutingLayer [expr {$level + 1}]]
    if {$layer eq "NULL"} continue
    set low_x [expr {max([tcl::mathfunc::min {*}$values] - $depth, [$die xMin])}]
    set high_x [expr {min([tcl::mathfunc::max {*}$values] + $depth, [$die xMax])}]
    odb::dbObstruction_create $block $layer $low_x $low_y $high_x $high_y
    puts [format "closed %s over the pins from %.3f to %.3f um, %.3f to %.3f um" [$layer getName] \
      [expr {$low_x / double($dbu)}] [expr {$high_x / double($dbu)}] [expr {$low_y / double($dbu)}] [expr {$high_y / double($dbu)}]]
  }
  source $::env(ABSTRACT_HOOK)
  write_edge_abstract $level_dir/$design.lef $edge_detail
}

# CLOCK INSERTION
# The mean clock arrival at the registers from the clock pin, to which the
# top balances its own registers.
if {$routed} {
  set out [open $level_dir/${design}_$::env(VIEW_CORNER).insertion w]
  puts $out [format "clk %.1f" [mean_clock_arrival clk]]
  close $out
}
