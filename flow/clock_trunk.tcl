# One buffer of the trunk at x, y in microns, driven from a net; returns the
# net that it drives, which is named after the buffer with _net added. A net
# and a cell of one name stop the netlist readers of sign-off.
proc trunk_buffer {block master name x y input} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_cell $block $master $name ${name}_net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] inst output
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
# pair, with a repeater halfway along every long piece. Each leaf drives its
# partition's pin and a column buffer beside it.
# The level's own sinks join the column of the nearest leaf, and a tree is
# built below each column buffer, so that a partition's registers and the
# top's registers under it share the trunk down to the leaf and differ only
# in trees of the same kind below it. Returns the trunk nets and the column
# nets.
proc build_clock_trunk {block port partitions pin_name bar_drop master column_master} {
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

  set partition_insts [lmap pin $pins {[[lindex $pin 1] getInst] getName}]
  set sinks {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getInst] getName] in $partition_insts} continue
    lappend sinks $iterm
  }

  # Root and bar
  set net [trunk_buffer $block $master clock_trunk_root $port_x [expr {$port_y + 1.0}] $root]
  set net [trunk_buffer $block $master clock_trunk_rise $port_x [expr {$bar_y / 2}] $net]
  set centre [trunk_buffer $block $master clock_trunk_centre $middle $bar_y $net]
  set trunk_nets [list clock_trunk_root_net clock_trunk_rise_net clock_trunk_centre_net]
  set halves {}
  foreach side {west east} x [list $west $east] {
    set net [trunk_buffer $block $master clock_trunk_${side}_bar [expr {($middle + $x) / 2}] $bar_y $centre]
    lappend halves [trunk_buffer $block $master clock_trunk_$side $x $bar_y $net]
    lappend trunk_nets clock_trunk_${side}_bar_net clock_trunk_${side}_net
  }

  # Partition leaves and column buffers
  set columns {}
  set leaves {}
  foreach pin $pins index {0 1 2 3} {
    set half [lindex $halves [expr {$index / 2}]]
    set x [lindex $pin 0]
    set leaf [trunk_buffer $block $master clock_leaf_$index $x $bar_y $half]
    set iterm [lindex $pin 1]
    $iterm disconnect
    $iterm connect $leaf
    lappend trunk_nets [$leaf getName]
    lappend leaves $leaf
    lappend columns [trunk_buffer $block $column_master clock_column_$index $x [expr {$bar_y - 3.0}] $leaf]
  }

  # North band buffers
  # Registers above the partitions hang on a buffer of their own in the band,
  # fed from the leaf over the partition, because under a column's tree they
  # took the long wire into the tree and came up to 21 ps after the mean at
  # FF but only 7 ps at SS.
  set north [expr {[tcl::mathfunc::max {*}[lmap name $partition_insts {[[$block findInst $name] getBBox] yMax}]] / double($dbu)}]
  set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set band_sinks {{} {} {} {}}
  set column_sinks {{} {} {} {}}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set nearest 0
    foreach index {1 2 3} {
      if {abs($x - [lindex $xs $index]) < abs($x - [lindex $xs $nearest])} {
        set nearest $index
      }
    }
    if {$y / double($dbu) >= $north} {
      lset band_sinks $nearest [concat [lindex $band_sinks $nearest] [list $iterm]]
    } else {
      lset column_sinks $nearest [concat [lindex $column_sinks $nearest] [list $iterm]]
    }
  }
  set bands {}
  foreach group $band_sinks leaf $leaves x $xs index {0 1 2 3} {
    if {[llength $group] == 0} continue
    set band [trunk_buffer $block $column_master clock_band_$index $x [expr {($north + $die_top) / 2.0}] $leaf]
    lappend bands $band
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $band
    }
  }

  # Level sinks by column
  foreach group $column_sinks column $columns {
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $column
    }
  }
  puts "clock trunk: sinks by column [join [lmap group $column_sinks {llength $group}] { / }],\
    in the north band [join [lmap group $band_sinks {llength $group}] { / }]"
  return [list $trunk_nets $columns $bands]
}

# Mean clock arrival at the level's own registers of each column or band
# buffer, by the nearest buffer on the register's side of the partitions'
# north edge, as a dict of corner to a list of means.
proc column_means {block columns corners} {
  set dbu [$block getDbUnitsPerMicron]
  set north 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set north [expr {max($north, [[$inst getBBox] yMax])}]
    }
  }
  set places [lmap net $columns {driver_location $net}]
  set groups [lrepeat [llength $columns] {}]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach place $places index [lsearch -all $places *] {
      if {([lindex $place 1] >= $north) != ($y >= $north)} continue
      if {$nearest eq "" || abs($x - [lindex $place 0]) < abs($x - [lindex $places $nearest 0])} {
        set nearest $index
      }
    }
    if {$nearest eq ""} continue
    lset groups $nearest [concat [lindex $groups $nearest] [list $pin]]
  }
  set means {}
  foreach corner $corners {
    dict set means $corner [lmap group $groups {
      set sum 0.0
      set count 0
      foreach pin $group {
        set arrival [clock_arrival $pin $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
      }
      expr {$count > 0 ? $sum / $count : 0.0}
    }]
  }
  return $means
}

# A chain of buffers ahead of each column buffer brings the column's mean
# register onto the latest of the column means and the partitions' register
# means, at both corners as nearly as the cells allow. The stage delay of
# each master is measured once on column 0. Returns lines for the report.
proc delay_column_clocks {block columns partitions pin_name insertions masters most} {
  set corners [dict keys $insertions]
  set delays [dict map {corner file} $insertions {read_insertion $file}]
  set means [column_means $block $columns $corners]
  set targets {}
  foreach corner $corners {
    set latest [tcl::mathfunc::max {*}[dict get $means $corner]]
    foreach name $partitions {
      set engine [expr {[clock_arrival [get_pins $name/$pin_name] $corner] + [dict get $delays $corner]}]
      set latest [expr {max($latest, $engine)}]
    }
    dict set targets $corner $latest
  }

  # Stage delay of each master
  set probe_cell [regsub {_net$} [[lindex $columns 0] getName] {}]
  set probe [[$block findInst $probe_cell] findITerm A]
  set probe_source [$probe getNet]
  lassign [iterm_centre $probe] x y
  set before [dict create]
  foreach corner $corners {
    dict set before $corner [clock_arrival [get_pins $probe_cell/Y] $corner]
  }
  set stages {}
  foreach master $masters {
    set chain [grow_clock_chain $block $probe $probe_source {} $master clock_probe $x $y]
    set chain [grow_clock_chain $block $probe $probe_source $chain $master clock_probe $x $y]
    estimate_parasitics -placement
    dict set stages $master [dict map {corner value} $before {
      expr {([clock_arrival [get_pins $probe_cell/Y] $corner] - $value) / 2.0}}]
    remove_clock_chain $probe $probe_source $chain
  }
  estimate_parasitics -placement

  set lines {}
  foreach column $columns index [lsearch -all $columns *] {
    set best ""
    dict for {master stage} $stages {
      for {set count 0} {$count <= $most} {incr count} {
        set misses [lmap corner $corners {
          expr {[lindex [dict get $means $corner] $index] + $count * [dict get $stage $corner] - [dict get $targets $corner]}}]
        set miss [tcl::mathfunc::max {*}[lmap value $misses {expr {abs($value)}}]]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $master $count $misses]
        }
      }
    }
    lassign $best miss master count misses
    set name [$column getName]
    set iterm [[$block findInst [regsub {_net$} $name {}]] findITerm A]
    lassign [iterm_centre $iterm] x y
    build_clock_chain $block $iterm [$iterm getNet] $master [regsub {_net$} $name {}] $x $y $count
    lappend lines [format "%s %d x %s, column mean minus target %s ps (expected)" $name $count $master \
      [join [lmap value $misses {format %.1f $value}] " / "]]
  }
  estimate_parasitics -placement
  set after [column_means $block $columns $corners]
  foreach corner $corners {
    lappend lines [format "%s: target %.1f ps, column means %s ps" $corner [dict get $targets $corner] \
      [join [lmap value [dict get $after $corner] {format %.1f $value}] " / "]]
  }
  return $lines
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

# A partition's mean register clock arrival from its clock pin, as its
# routed views give it.
proc read_insertion {file} {
  set in [open $file]
  set words [split [string trim [read $in]]]
  close $in
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 1]]} {
    error "no insertion delay in $file"
  }
  return [lindex $words 1]
}

# Each partition's registers, its pin arrival plus its insertion delay,
# against the mean arrival at the level's own registers.
proc report_clock_balance {partitions pin_name insertions file} {
  set out [open $file w]
  puts $out [format "%-12s %6s %8s %9s %8s %8s" partition corner pin_ps insertion engine top_mean]
  dict for {corner insertion_file} $insertions {
    set insertion [read_insertion $insertion_file]
    set mean [mean_clock_arrival clk $corner]
    foreach name $partitions {
      set arrival [clock_arrival [get_pins $name/$pin_name] $corner]
      puts $out [format "%-12s %6s %8.1f %9.1f %8.1f %8.1f" $name $corner $arrival $insertion \
        [expr {$arrival + $insertion}] $mean]
    }
  }
  close $out
}

# The offset that a partition's registers aim at, the top's mean minus
# theirs, in ps at a corner; 0 where none is set.
proc aim_of {aims corner} {
  return [expr {[dict exists $aims $corner] ? [dict get $aims $corner] : 0.0}]
}

# The tree balances the top's registers to the latest register of each
# partition, which lies 20 to 60 ps after their mean. A chain of buffers at
# each partition's clock pin then brings the mean of its registers onto the
# mean of the top's, at both corners as nearly as the cells allow.
proc delay_partition_clocks {block partitions pin_name insertions masters most {aims {}}} {
  set means [dict map {corner file} $insertions {mean_clock_arrival clk $corner}]
  set delays [dict map {corner file} $insertions {read_insertion $file}]
  set report {}
  foreach name $partitions {
    set iterm [[$block findInst $name] findITerm $pin_name]
    set pin [get_pins $name/$pin_name]
    set source [$iterm getNet]
    lassign [iterm_centre $iterm] x y
    set best ""
    foreach master $masters {
      set chain {}
      for {set count 0} {$count <= $most} {incr count} {
        if {$count > 0} {
          set chain [grow_clock_chain $block $iterm $source $chain $master $name $x $y]
        }
        estimate_parasitics -placement
        set offsets [lmap corner [dict keys $means] {
          expr {[dict get $means $corner] - [clock_arrival $pin $corner] - [dict get $delays $corner]}}]
        set miss [tcl::mathfunc::max {*}[lmap offset $offsets corner [dict keys $means] {
          expr {abs($offset - [aim_of $aims $corner])}}]]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $master $count $offsets]
        }
      }
      remove_clock_chain $iterm $source $chain
    }
    lassign $best miss master count offsets
    build_clock_chain $block $iterm $source $master $name $x $y $count
    lappend report [format "%s %d x %s, top mean minus registers %s ps" $name $count $master \
      [join [lmap offset $offsets {format %.1f $offset}] " / "]]
  }
  estimate_parasitics -placement
  return $report
}

# One more buffer between a pin and its clock source; returns the chain of
# {cell net} pairs from the source.
proc grow_clock_chain {block iterm source chain master name x y} {
  set index [llength $chain]
  lassign [clock_cell $block $master ${name}_clock_delay_$index ${name}_clock_delay_${index}_net $x $y] cell net
  $iterm disconnect
  [$cell findITerm A] connect [expr {$index == 0 ? $source : [lindex $chain end 1]}]
  $iterm connect $net
  return [concat $chain [list [list $cell $net]]]
}

proc build_clock_chain {block iterm source master name x y count} {
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [grow_clock_chain $block $iterm $source $chain $master $name $x $y]
  }
  return $chain
}

proc remove_clock_chain {iterm source chain} {
  $iterm disconnect
  $iterm connect $source
  foreach link $chain {
    lassign $link cell net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# TRIM ON THE EXTRACTED WIRES
# The chains at the partitions' clock pins are sized on placement estimates,
# which the routed trunk exceeds by 40 to 60 ps at SS. On the extracted
# wires each chain loses buffers from its end, or gains copies of its last
# one, so that the mean of the partition's registers comes nearest the mean
# of the level's at both corners. A buffer's delay is read from its own pins.
# Returns the nets to route again and a line a partition for the report.
proc trim_partition_clocks {block partitions pin_name insertions most_added {aims {}}} {
  set corners [dict keys $insertions]
  set delays [dict map {corner file} $insertions {read_insertion $file}]
  set means [dict map {corner file} $insertions {mean_clock_arrival clk $corner}]
  set nets {}
  set report {}
  foreach name $partitions {
    set pin [get_pins $name/$pin_name]
    set offsets [dict map {corner delay} $delays {
      expr {[dict get $means $corner] - [clock_arrival $pin $corner] - $delay}}]
    lassign [trim_clock_chain $block $name [[$block findInst $name] findITerm $pin_name] $offsets $most_added $aims] \
      added line
    set nets [concat $nets $added]
    lappend report "$name $line"
  }
  return [list $nets $report]
}

# The north band buffers' chains are trimmed the same way, so that the mean
# of each band's registers comes nearest the level's mean. On estimates the
# bands came out 15 to 24 ps early once the tree stage had ended.
proc trim_band_clocks {block corners most_added {aims {}} {flavors {}}} {
  set bands {}
  foreach index {0 1 2 3} {
    set net [$block findNet clock_band_${index}_net]
    if {$net ne "NULL"} {
      lappend bands clock_band_$index $net
    }
  }
  set band_means [column_means $block [dict values $bands] $corners]
  set nets {}
  set report {}
  foreach {name net} $bands position [lsearch -all [dict values $bands] *] {
    set offsets [dict create]
    foreach corner $corners {
      dict set offsets $corner [expr {[mean_clock_arrival clk $corner] - [lindex [dict get $band_means $corner] $position]}]
    }
    lassign [trim_clock_chain $block $name [[$block findInst $name] findITerm A] $offsets $most_added $aims $flavors] added line
    set nets [concat $nets $added]
    lappend report "$name $line"
  }
  return [list $nets $report]
}

# Every buffer from each north band buffer down to its registers takes the
# given threshold flavor. Returns how many were changed.
proc flavor_band_trees {block flavor} {
  set changed 0
  foreach index {0 1 2 3} {
    set root [$block findInst clock_band_$index]
    if {$root eq "NULL"} continue
    set queue [list $root]
    while {[llength $queue] > 0} {
      set queue [lassign $queue inst]
      set master [[$inst getMaster] getName]
      set name [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavor]
      if {$name ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $name]
        incr changed
      }
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend queue [$iterm getInst]
        }
      }
    }
  }
  return $changed
}

# Each way to give a chain of length buffers one of count flavors, in runs
# that keep the flavors' order (so many of the first, then of the second and
# so on): a list of flavor indices per buffer, for each way.
proc flavor_layouts {length count} {
  if {$count == 1} {
    return [list [lrepeat $length 0]]
  }
  set layouts {}
  for {set first $length} {$first >= 0} {incr first -1} {
    foreach rest [flavor_layouts [expr {$length - $first}] [expr {$count - 1}]] {
      lappend layouts [concat [lrepeat $first 0] [lmap index $rest {expr {$index + 1}}]]
    }
  }
  return $layouts
}

# Delay of one chain buffer at each corner, from its input to its output.
proc stage_delays {cell corners} {
  set cell_name [$cell getName]
  set delays {}
  foreach corner $corners {
    dict set delays $corner [expr {[clock_arrival [get_pins $cell_name/Y] $corner] - [clock_arrival [get_pins $cell_name/A] $corner]}]
  }
  return $delays
}

# The chain ahead of one clock load, named after the load, loses buffers
# from its end or gains copies of its last one, so that the offsets (level
# mean minus the load's register mean, by corner) come nearest the aims.
# Returns the nets to route again and a line for the report.
proc trim_clock_chain {block name iterm offsets most_added aims {flavors {}}} {
  set corners [dict keys $offsets]
  set nets {}
  set chain {}
  for {set index 0} {[set cell [$block findInst ${name}_clock_delay_$index]] ne "NULL"} {incr index} {
    lappend chain $cell
  }
  if {[llength $chain] > 0 && [[[lindex $chain end] findITerm Y] getNet] ne [$iterm getNet]} {
    error "trim_clock_chain: $name is not at the end of its chain"
  }
  # Delay of each chain buffer at each corner, from its input to its output,
  # as it stands and, where flavors are given, as each of them. Flavors
  # differ in how much their delay grows from FF to SS, so that a mix of
  # them aims the two corners apart.
  set stage {}
  foreach cell $chain {
    lappend stage [stage_delays $cell $corners]
  }
  set flavor_stages {}
  if {[llength $flavors] > 0} {
    set masters [lmap cell $chain {[$cell getMaster] getName}]
    set kept [lmap cell $chain {$cell isDoNotTouch}]
    foreach cell $chain {
      $cell setDoNotTouch 0
    }
    foreach flavor $flavors {
      foreach cell $chain {
        $cell swapMaster [[ord::get_db] findMaster $flavor]
      }
      dict set flavor_stages $flavor [lmap cell $chain {stage_delays $cell $corners}]
    }
    foreach cell $chain master $masters flag $kept {
      $cell swapMaster [[ord::get_db] findMaster $master]
      $cell setDoNotTouch $flag
    }
  }
  # Candidates: k < 0 removes -k buffers from the end, k > 0 adds k copies;
  # with flavors, each buffer of the chain that results takes one of them,
  # in the order given, a run of each (see flavor_layouts).
  set candidates {0}
  for {set step 1} {$step <= max([llength $chain], $most_added)} {incr step} {
    if {$step <= [llength $chain]} { lappend candidates -$step }
    if {$step <= $most_added && [llength $chain] > 0} { lappend candidates $step }
  }
  set best ""
  foreach k $candidates {
    set length [expr {[llength $chain] + $k}]
    set layouts [expr {[dict size $flavor_stages] > 0 ? [flavor_layouts $length [llength $flavors]] : {-1}}]
    foreach m $layouts {
      set moved [dict map {corner offset} $offsets {
        set shift 0.0
        if {$m eq "-1"} {
          if {$k < 0} {
            foreach link [lrange $stage end+[expr {$k + 1}] end] { set shift [expr {$shift + [dict get $link $corner]}] }
          } elseif {$k > 0} {
            set shift [expr {-$k * [dict get [lindex $stage end] $corner]}]
          }
        } else {
          foreach link $stage { set shift [expr {$shift + [dict get $link $corner]}] }
          for {set index 0} {$index < $length} {incr index} {
            set flavor [lindex $flavors [lindex $m $index]]
            set link [lindex [dict get $flavor_stages $flavor] [expr {min($index, [llength $chain] - 1)}]]
            set shift [expr {$shift - [dict get $link $corner]}]
          }
        }
        expr {$offset + $shift}}]
      set miss [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $moved $corner] - [aim_of $aims $corner])}}]]
      if {$best eq "" || $miss < [lindex $best 0] - 0.5} {
        set best [list $miss $k $moved $m]
      }
    }
  }
  set slow_count [lindex $best 3]
  lassign $best miss k moved
  set held [lmap cell [concat $chain [list [$iterm getInst]]] {expr {[$cell isDoNotTouch] ? $cell : [continue]}}]
  foreach cell $held {
    $cell setDoNotTouch 0
  }
  if {$k < 0} {
    set keep [expr {[llength $chain] + $k}]
    set source [expr {$keep == 0 ? [[[lindex $chain 0] findITerm A] getNet] : [[[lindex $chain $keep-1] findITerm Y] getNet]}]
    $iterm disconnect
    foreach cell [lrange $chain $keep end] {
      set out [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
    }
    $iterm connect $source
    lappend nets $source
  } elseif {$k > 0} {
    set last [lindex $chain end]
    set master [[$last getMaster] getName]
    lassign [$last getLocation] x y
    set out [[$last findITerm Y] getNet]
    $iterm disconnect
    set source $out
    lappend nets $out
    for {set index [llength $chain]} {$index < [llength $chain] + $k} {incr index} {
      lassign [clock_cell $block $master ${name}_clock_delay_$index ${name}_clock_delay_${index}_net $x $y] cell net
      [$cell findITerm A] connect $source
      set source $net
      lappend nets $net
      if {$last in $held} {
        lappend held $cell
      }
    }
    $iterm connect $source
  }
  foreach cell $held {
    if {$k >= 0 || [lsearch -exact [lrange $chain [expr {[llength $chain] + $k}] end] $cell] < 0} {
      $cell setDoNotTouch 1
    }
  }
  set flavor_note ""
  if {$slow_count ne "-1"} {
    for {set index 0} {[set cell [$block findInst ${name}_clock_delay_$index]] ne "NULL"} {incr index} {
      set flag [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster [[ord::get_db] findMaster [lindex $flavors [lindex $slow_count $index]]]
      $cell setDoNotTouch $flag
    }
    set flavor_note ", as [join [lmap index $slow_count {regsub {^.*_75t_} [lindex $flavors $index] {}}] {-}]"
  }
  set line [format "%+d buffers (%d before)%s, top mean minus registers %s ps before, %s ps after" $k \
    [llength $chain] $flavor_note \
    [join [lmap corner $corners {format %.1f [dict get $offsets $corner]}] " / "] \
    [join [lmap corner $corners {format %.1f [dict get $moved $corner]}] " / "]]
  return [list $nets $line]
}
