# One buffer of the trunk at x, y in microns, driven from a net; returns the
# net that it drives.
proc trunk_buffer {block master name x y input} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_cell $block $master $name $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] inst output
  [$inst findITerm A] connect $input
  return $output
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# H trunk from the clock port to one leaf beside each partition's clock pin.
# The root climbs from the port to the bar, which runs bar_drop um under the
# partitions; the bar is split at the die's middle and again between each
# pair, with a repeater halfway along every long piece. Each leaf then drives
# its partition's pin and the sinks of its quarter of the die, on which the
# tree is built. Returns the trunk nets and the leaf nets from west to east.
proc build_clock_trunk {block port partitions pin_name bar_drop master} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set pins {}
  set south {}
  foreach name $partitions {
    set inst [$block findInst $name]
    lappend south [[$inst getBBox] yMin]
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $root} {
      error "$name/$pin_name is not on the $port net"
    }
    lappend pins [list [pin_x $iterm] $iterm]
  }
  set pins [lsort -real -index 0 $pins]
  if {[llength $pins] != 4} {
    error "the trunk needs four partitions, found [llength $pins]"
  }
  set bar_y [expr {[tcl::mathfunc::min {*}$south] / double($dbu) - $bar_drop}]
  set xs [lmap pin $pins {lindex $pin 0}]
  set middle [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
  set west [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set east [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]

  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }

  # Root and bar
  set net [trunk_buffer $block $master clock_trunk_root $port_x [expr {$port_y + 1.0}] $root]
  set net [trunk_buffer $block $master clock_trunk_rise $port_x [expr {$bar_y / 2}] $net]
  set centre [trunk_buffer $block $master clock_trunk_centre $middle $bar_y $net]
  set trunk_nets [list clock_trunk_root clock_trunk_rise clock_trunk_centre]
  set halves {}
  foreach side {west east} x [list $west $east] {
    set net [trunk_buffer $block $master clock_trunk_${side}_bar [expr {($middle + $x) / 2}] $bar_y $centre]
    lappend halves [trunk_buffer $block $master clock_trunk_$side $x $bar_y $net]
    lappend trunk_nets clock_trunk_${side}_bar clock_trunk_$side
  }

  # Leaves
  set leaves {}
  foreach pin $pins index {0 1 2 3} {
    set half [lindex $halves [expr {$index / 2}]]
    lappend leaves [trunk_buffer $block $master clock_leaf_$index [lindex $pin 0] $bar_y $half]
  }

  # Sinks to the leaf of their quarter
  set bounds [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $middle \
    [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]]
  foreach iterm $sinks {
    set quarter 0
    set x [pin_x $iterm]
    foreach bound $bounds {
      if {$x > $bound} {
        incr quarter
      }
    }
    $iterm disconnect
    $iterm connect [lindex $leaves $quarter]
  }
  puts "clock trunk: [llength $sinks] sinks on four leaves"
  return [list $trunk_nets $leaves]
}

# Clock nets that a gate or an inverter drives, below the given nets. The
# TAP's falling-edge registers hang on an inverter, and an unlisted net gets
# no tree.
proc clock_nets_below {nets} {
  set found {}
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[string match INV* $master] || [string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && $output ni $found} {
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

# Insertion delay of a partition's clock pin from its timing view: the
# middle of the min and max clock tree paths, at the first slew of the table.
proc view_insertion {lib_file pin_name} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set at [string first "pin(\"$pin_name\")" $text]
  if {$at < 0} {
    set at [string first "pin($pin_name)" $text]
  }
  set figures {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path" $text $at]
    if {$start < 0 || ![regexp -start $start {values\("([-0-9.]+)} $text -> value]} {
      error "no ${kind}_clock_tree_path on $pin_name in $lib_file"
    }
    lappend figures $value
  }
  return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2.0}]
}

# Each partition's register clock, its pin arrival plus its view's insertion
# delay, against the mean arrival at the level's own registers.
proc report_clock_balance {block partitions pin_name views file} {
  set out [open $file w]
  puts $out [format "%-12s %6s %8s %9s %8s %8s" partition corner pin_ps insertion engine top_mean]
  dict for {corner lib} $views {
    set insertion [view_insertion $lib $pin_name]
    set mean [mean_clock_arrival clk $corner]
    foreach name $partitions {
      set arrival [clock_arrival [get_pins $name/$pin_name] $corner]
      puts $out [format "%-12s %6s %8.1f %9.1f %8.1f %8.1f" $name $corner $arrival $insertion \
        [expr {$arrival + $insertion}] $mean]
    }
  }
  close $out
}
