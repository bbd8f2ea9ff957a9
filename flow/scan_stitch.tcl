source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/area.tcl
source $::env(FLOW_DIR)/chain_file.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set lockup [$db findMaster $lockup_master]
set scan_gate [$db findMaster $scan_gate_master]
set scan_masters {}
foreach {plain scan} $scan_flop_map {
  lappend scan_masters $scan
}

# NET EDITS
# Remove a net that drives nothing now, with the ties and buffers that
# only fed it, such as the ties on the scan outputs of an unstitched netlist.
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      error "[$inst getName] drives the freed net [$net getName]"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      free_net $input
    }
  }
  odb::dbNet_destroy $net
}

set net_count 0
proc new_net {name} {
  global net_count
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  while {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_[incr net_count]"]
  }
  return $net
}

# Drive the sink from the driver's own net, freeing the sink first.
proc link_pins {from to name} {
  lassign $from from_kind from_object
  lassign $to to_kind to_object
  set net [$from_object getNet]
  set old [$to_object getNet]
  if {$old ne "NULL" && $old ne $net} {
    $to_object disconnect
    free_net $old
  }
  if {$net eq "NULL"} {
    if {$from_kind eq "bterm"} {
      set name [$from_object getName]
    }
    set net [new_net $name]
    $from_object connect $net
  }
  if {[$to_object getNet] eq "NULL"} {
    $to_object connect $net
  }
  return $net
}

proc iterm_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return [list iterm $iterm]
}

proc bterm_pin {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [list bterm $bterm]
}

# CLOCK ROOTS
# Follow the clock back through gates, buffers and inverters to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# SCAN ELEMENTS
set dbu [$block getDbUnitsPerMicron]
set elements {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set cell [lindex [split $master_name _] 0]
  if {[lsearch -exact $scan_masters $cell] < 0} continue
  if {[excluded [$inst getName] $scan_exclude]} continue
  lassign [$inst getLocation] x y
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  lappend elements [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root $clock_net]
}
puts "scan elements: [llength $elements]"

# Split a list into the given sizes, in order.
proc split_sizes {items sizes} {
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

proc even_sizes {count parts} {
  set sizes {}
  for {set k 0} {$k < $parts} {incr k} {
    lappend sizes [expr {$count / $parts + ($k < $count % $parts ? 1 : 0)}]
  }
  return $sizes
}

# Serpentine order: passes by height, alternating in x. The first pass runs
# towards the east when asked, and passes go north from the south edge
# unless asked to start in the north.
proc serpentine {items passes west_to_east {from_north 0}} {
  set items [lsort -real [expr {$from_north ? "-decreasing" : "-increasing"}] -index 2 $items]
  set ordered {}
  set pass 0
  foreach part [split_sizes $items [even_sizes [llength $items] $passes]] {
    set rising [expr {($pass % 2 == 0) == $west_to_east}]
    lappend ordered {*}[lsort -real [expr {$rising ? "-increasing" : "-decreasing"}] -index 1 $part]
    incr pass
  }
  return $ordered
}

# Deal one path out to several chains in turn, so that every chain starts
# and ends where the path does.
proc deal {items sizes} {
  set parts {}
  foreach size $sizes {
    lappend parts {}
  }
  set remaining $sizes
  set count [llength $sizes]
  set k 0
  foreach item $items {
    while {[lindex $remaining $k] == 0} {
      set k [expr {($k + 1) % $count}]
    }
    lset parts $k [concat [lindex $parts $k] [list $item]]
    lset remaining $k [expr {[lindex $remaining $k] - 1}]
    set k [expr {($k + 1) % $count}]
  }
  return $parts
}

proc pin_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep each clock's flops together, in the order given. A synchronizer's
# first stage goes to the front of its clock's group, because at the back
# it would drive the lockup latch to the next clock, and its output may
# reach no flop but its second stage across the clock boundary.
proc group_by_clock {items clock_order} {
  set groups {}
  foreach item $items {
    dict lappend groups [lindex $item 3] $item
  }
  set clocks [concat $clock_order [lsearch -all -inline -not -regexp [dict keys $groups] "^([join $clock_order |])\$"]]
  set ordered {}
  foreach clock $clocks {
    if {![dict exists $groups $clock]} continue
    set first {}
    set rest {}
    foreach item [dict get $groups $clock] {
      if {[string match *sync_stage1* [[lindex $item 0] getName]]} {
        lappend first $item
      } else {
        lappend rest $item
      }
    }
    lappend ordered {*}$first {*}$rest
  }
  return $ordered
}

# STITCHING
set latch_count 0
proc add_lockup {previous {location ""}} {
  global block lockup latch_count
  set inst [lindex $previous 0]
  lassign [$inst getLocation] x y
  if {$location ne ""} {
    lassign $location x y
  }
  set latch [odb::dbInst_create $block $lockup "scan_lockup_[incr latch_count]"]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [lindex $previous 4]
  link_pins [iterm_pin $inst QN] [iterm_pin $latch D] "[$latch getName]_d"
  return [list $latch [lindex $previous 1] [lindex $previous 2] [lindex $previous 3] [lindex $previous 4]]
}

# Every chain end passes an AND gate with the scan enable. The end latch
# launches on the falling edge, and at the top the tail's last flop stands
# far from the scan outputs, so at speed neither would meet the port budget.
# With the enable held low (func, capture, bist) a chain end is constant,
# and in shift its path has the whole 10 ns.
set gate_count 0
proc add_end_gate {from location} {
  global block scan_gate gate_count scan_enable_port
  set gate [odb::dbInst_create $block $scan_gate "scan_end_gate_[incr gate_count]"]
  lassign $location x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  link_pins $from [iterm_pin $gate A] "[$gate getName]_a"
  link_pins [bterm_pin $scan_enable_port] [iterm_pin $gate B] scan_enable
  return $gate
}

# Stitch one segment from a driving pin; returns the last driving pin and
# the cells in order. A latch goes in wherever the clock changes, and at
# the end when asked, followed by the enable gate. Both stand at the pin
# that they drive.
proc stitch_segment {from items chain end_latch {end_location ""}} {
  set cells {}
  set previous ""
  set index 0
  foreach item $items {
    set inst [lindex $item 0]
    if {$previous ne "" && [lindex $previous 3] ne [lindex $item 3]} {
      set latch [add_lockup $previous]
      lappend cells [list [[lindex $latch 0] getName] latch [lindex $previous 3]]
      set from [iterm_pin [lindex $latch 0] Q]
    }
    link_pins $from [iterm_pin $inst SI] "scan_chain${chain}_[incr index]"
    lappend cells [list [$inst getName] flop [lindex $item 3]]
    set from [iterm_pin $inst QN]
    set previous $item
  }
  if {$end_latch && $previous ne ""} {
    set latch [add_lockup $previous $end_location]
    lappend cells [list [[lindex $latch 0] getName] latch [lindex $previous 3]]
    set location [expr {$end_location ne "" ? $end_location : [[lindex $latch 0] getLocation]}]
    set gate [add_end_gate [iterm_pin [lindex $latch 0] Q] $location]
    lappend cells [list [$gate getName] gate [lindex $previous 3]]
    set from [iterm_pin $gate Y]
  }
  return [list $from $cells]
}

set chains {}
if {$level eq "dbf_engine"} {
  # One band of the core per chain, from south to north, each run from the
  # west scan input to the east scan output.
  set by_height [lsort -real -index 2 $elements]
  set k 0
  foreach band [split_sizes $by_height [even_sizes [llength $elements] $scan_chains]] {
    set ordered [serpentine $band $scan_band_rows 1]
    set end [pin_centre [$block findBTerm "scan_out\[$k\]"]]
    lassign [stitch_segment [bterm_pin "scan_in\[$k\]"] $ordered $k 1 $end] last cells
    link_pins $last [bterm_pin "scan_out\[$k\]"] "scan_out\[$k\]"
    lappend chains [dict create name chain$k scan_in "scan_in\[$k\]" scan_out "scan_out\[$k\]" segments [list [dict create kind cells cells $cells]]]
    incr k
  }
} else {
  # Each top chain takes a head segment from the west end, chain k of every
  # engine from west to east, and a tail segment back to the west.
  set partition_chain_lengths [partition_chain_lengths $partition_chain_file $scan_chains]
  set top_count [llength $elements]
  set sizes {}
  foreach length $partition_chain_lengths {
    lappend sizes 0
  }
  set totals {}
  foreach length $partition_chain_lengths {
    lappend totals [expr {[llength $partitions] * $length}]
  }
  for {set n 0} {$n < $top_count} {incr n} {
    set smallest 0
    for {set k 1} {$k < $scan_chains} {incr k} {
      if {[lindex $totals $k] < [lindex $totals $smallest]} {
        set smallest $k
      }
    }
    lset sizes $smallest [expr {[lindex $sizes $smallest] + 1}]
    lset totals $smallest [expr {[lindex $totals $smallest] + 1}]
  }
  # The heads take the flops nearest engine 0's scan inputs, and the tails
  # all the rest, so that a tail can run on to the scan outputs in the west.
  set first [$block findInst [lindex $partitions 0]]
  lassign [pin_centre [$first findITerm "scan_in\[0\]"]] entry_x entry_y
  set by_distance {}
  foreach element $elements {
    lappend by_distance [list [expr {hypot([lindex $element 1] - $entry_x / double($dbu), [lindex $element 2] - $entry_y / double($dbu))}] $element]
  }
  set by_distance [lsort -real -index 0 $by_distance]
  set head_count [expr {round($top_count * $scan_head_share)}]
  set head_pool {}
  set tail_pool {}
  foreach pair $by_distance {
    if {[llength $head_pool] < $head_count} {
      lappend head_pool [lindex $pair 1]
    } else {
      lappend tail_pool [lindex $pair 1]
    }
  }
  set head_sizes [even_sizes $head_count $scan_chains]
  set tail_sizes {}
  foreach size $sizes head $head_sizes {
    if {$size < $head} {
      error "top chain share $size is below its head share $head"
    }
    lappend tail_sizes [expr {$size - $head}]
  }
  set heads [deal [serpentine $head_pool $scan_head_passes 1] $head_sizes]
  set tails [deal [serpentine $tail_pool $scan_tail_passes 0 1] $tail_sizes]
  for {set k 0} {$k < $scan_chains} {incr k} {
    set segments {}
    set head [group_by_clock [lindex $heads $k] $head_clock_order]
    set end [pin_centre [$first findITerm "scan_in\[$k\]"]]
    lassign [stitch_segment [bterm_pin "scan_in\[$k\]"] $head $k 1 $end] from cells
    lappend segments [dict create kind cells cells $cells]
    foreach partition $partitions {
      set inst [$block findInst $partition]
      if {$inst eq "NULL"} {
        error "no partition $partition"
      }
      link_pins $from [iterm_pin $inst "scan_in\[$k\]"] "scan_${partition}_in_$k"
      lappend segments [dict create kind partition instance $partition chain $k length [lindex $partition_chain_lengths $k]]
      set from [iterm_pin $inst "scan_out\[$k\]"]
    }
    set tail [group_by_clock [lindex $tails $k] $tail_clock_order]
    lassign [stitch_segment $from $tail $k 0] last cells
    set gate [add_end_gate $last [pin_centre [$block findBTerm "scan_out\[$k\]"]]]
    lappend cells [list [$gate getName] gate [lindex $tail end 3]]
    lappend segments [dict create kind cells cells $cells]
    link_pins [iterm_pin $gate Y] [bterm_pin "scan_out\[$k\]"] "scan_out\[$k\]"
    lappend chains [dict create name chain$k scan_in "scan_in\[$k\]" scan_out "scan_out\[$k\]" segments $segments]
  }
}

# SCAN ENABLE
set enable_pin [bterm_pin $scan_enable_port]
set enabled 0
foreach inst [$block getInsts] {
  set cell [lindex [split [[$inst getMaster] getName] _] 0]
  if {[lsearch -exact $scan_masters $cell] >= 0 && ![excluded [$inst getName] $scan_exclude]} {
    link_pins $enable_pin [iterm_pin $inst SE] scan_enable
    incr enabled
  } elseif {[string match ICG* $cell]} {
    link_pins $enable_pin [iterm_pin $inst SE] scan_enable
    incr enabled
  }
}
global_connect

# CHAIN FILE
write_chain_file $level_dir/scan_chains.json $design $chains
puts "scan enable on $enabled pins, $latch_count lockup latches, $gate_count end gates"

save_stage 5_scan_stitch
