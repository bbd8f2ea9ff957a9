# TREE
# Widest clock net over the flops of the loaded design. A clock net that
# still drives a whole register bank shows that no tree was built there.
proc write_tree {out} {
  set flops [get_cells -quiet [all_registers -edge_triggered] -filter "ref_name =~ SDFH* || ref_name =~ DFFH* || ref_name =~ DFFASRH*"]
  set clock_nets [dict create]
  foreach flop $flops {
    set pin [get_pins -of_objects $flop -filter "is_clock"]
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set widest ""
  set widest_fanout 0
  foreach net [dict keys $clock_nets] {
    set fanout [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    if {$fanout > $widest_fanout} {
      set widest $net
      set widest_fanout $fanout
    }
  }
  puts $out "flops [llength $flops]"
  puts $out "clock_nets [dict size $clock_nets]"
  puts $out "widest_clock_net $widest_fanout $widest"
}

# ARRIVALS
# Each clock's arrival spread over the flops of the loaded design, with
# clocks propagated. With a scope, only the spread over the flops below that
# instance is written, on lines named after it.
proc write_arrivals {out {scope ""}} {
  set label [expr {$scope eq "" ? "clock" : "instance $scope clock"}]

  # Latest arrival of the active edge at each flop, derates included, for
  # the flops of each clock edge apart. A flop on the falling edge sits
  # behind an inverted clock, so its rising arrival lies half a period on,
  # and a spread over both edges would measure that half period.
  foreach clock [get_clocks *] {
    set name [get_property $clock name]
    set unsorted [dict create]
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      dict set unsorted [get_full_name $pin] 1
    }
    foreach edge {rise fall} {
      set count 0
      set earliest {}
      set latest {}
      foreach pin [all_registers -${edge}_clock $name -clock_pins -edge_triggered] {
        dict unset unsorted [get_full_name $pin]
        if {![regexp {^(SDFH|DFFH|DFFASRH)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {$scope ne "" && ![string match $scope/* [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        incr count
        if {$count == 1 || $arrival < [lindex $earliest 0]} {
          set earliest [list $arrival [get_full_name $pin]]
        }
        if {$count == 1 || $arrival > [lindex $latest 0]} {
          set latest [list $arrival [get_full_name $pin]]
        }
      }
      if {$count == 0} continue
      puts $out [format "%s %s %s flops %d earliest %.1f latest %.1f skew %.1f" $label $name $edge $count \
        [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
      puts $out "$label earliest_pin $name $edge [lindex $earliest 1]"
      puts $out "$label latest_pin $name $edge [lindex $latest 1]"
    }
    if {[dict size $unsorted] > 0} {
      error "clock $name reaches [dict size $unsorted] registers on neither edge, such as [lindex [dict keys $unsorted] 0]"
    }
  }
}
