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
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -edge_detail 1.0 $level_dir/$design.lef
}

# CLOCK INSERTION
# The mean clock arrival at the registers from the clock pin, to which the
# top balances its own registers.
if {$routed} {
  set out [open $level_dir/${design}_$::env(VIEW_CORNER).insertion w]
  puts $out [format "clk %.1f" [mean_clock_arrival clk]]
  close $out
}
