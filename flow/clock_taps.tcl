# Mean of the early and late arrival of a rising clock at a pin, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# A placed buffer at x, y in database units, driving a new clock net;
# returns the cell and the net.
proc clock_cell {block master name net_name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Take the clock pins of the macros off their nets; returns {iterm net} pairs.
proc detach_macro_clocks {block master_name pin_names} {
  set detached {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      lappend detached [list $iterm $net]
    }
  }
  puts "detached [llength $detached] macro clock pins"
  return $detached
}

# The clock nets from a register's clock pin up to the root, with the arrival
# at each net's driver; only nets above every clock gate, since the macros
# take the free-running clock.
proc free_clock_nets {flop_pin scene} {
  set nets {}
  set iterm $flop_pin
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      lappend nets [list $net 0.0]
      break
    }
    set cell [[$driver getInst] getMaster]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend nets [list $net [clock_arrival $driver_pin $scene]]
    if {![string match BUF* [$cell getName]] && ![string match ICG* [$cell getName]]} break
    if {[string match ICG* [$cell getName]]} {
      set nets {}
      set iterm [[$driver getInst] findITerm CLK]
    } else {
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return $nets
}

# Clock pins of the registers that launch the macro's inputs.
proc macro_launch_flops {block macro} {
  set inputs [get_pins -quiet -of_objects [get_cells [$macro getName]] -filter "direction == input"]
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_name $pin] ne "CLK"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
    lappend pins $pin
  }
  return $pins
}

# Where a macro's tap stands: beside the driver of its tree net, moved by
# up to macro_tap_spread microns towards the macro. In the engine, nine taps
# and the root buffer stood in one spot and drew 1.02% of static drop there
# (run 15), so each tap leaves along its own way to its macro.
proc tap_location {net x y} {
  set location [driver_location $net]
  if {$location eq "" || ![info exists ::macro_tap_spread]} {
    return $location
  }
  lassign $location driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set reach [expr {min($distance, $::macro_tap_spread * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$distance == 0} {
    return $location
  }
  return [list [expr {round($driver_x + ($x - $driver_x) * $reach / $distance)}] \
    [expr {round($driver_y + ($y - $driver_y) * $reach / $distance)}]]
}

# Centre of an instance pin, in database units.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Location of a net's driver, in database units: its cell, else its port.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Each macro gets two clock buffers: a tap beside the driver of a tree net,
# so that the tree sees one more input and not a long wire, and a buffer at
# the macro's clock pins. The lead is taken over the mean of the macro's
# free-running launch registers at both corners. A tap with a long wire
# loses lead at FF, where its wire counts for more than the tree's cells, so
# each net above the launch registers nearest the pins is tried, and then
# every tap size on the two best nets. The pair whose leads at SS and FF
# both lie nearest the aim is kept.
proc attach_macro_clocks {block detached lead buffer_master tap_masters} {
  set db [ord::get_db]
  set macros {}
  foreach pair $detached {
    lassign $pair iterm net
    dict lappend macros [[$iterm getInst] getName] $pair
  }
  set count 0
  dict for {name pairs} $macros {
    set macro [$block findInst $name]
    set first [lindex $pairs 0 0]
    lassign [iterm_centre $first] pin_x pin_y
    set macro_pin [get_pins $name/[[$first getMTerm] getName]]

    # Launch registers and the free nets above them
    # The lead counts from the mean of every launch register, gated ones
    # too, and the tap goes on a free net above one of them. Gated
    # registers sit later on the tree, and leads taken from the free ones
    # alone came out 50 to 75 ps longer than aimed at the top.
    set arrivals {}
    set ranked {}
    foreach pin [macro_launch_flops $block $macro] {
      dict lappend arrivals ss [clock_arrival $pin ss]
      dict lappend arrivals ff [clock_arrival $pin ff]
      set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
      set chain [free_clock_nets $iterm ss]
      if {[llength $chain] == 0 || [lindex $chain 0 0] ne [$iterm getNet]} continue
      lassign [iterm_centre $iterm] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $chain]
    }
    if {[llength $ranked] == 0} {
      puts "macro $name has no free-running launch register, so it keeps its old net"
      foreach pair $pairs {
        [lindex $pair 0] connect [lindex $pair 1]
      }
      continue
    }
    set means [dict map {corner values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    puts [format "macro %s: %d launch registers, %d free, at %.1f ps (SS), %.1f ps (FF)" $name \
      [llength [dict get $arrivals ss]] [llength $ranked] [dict get $means ss] [dict get $means ff]]
    set candidates {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
      foreach step [lindex $entry 1] {
        lassign $step net arrival
        if {$arrival eq "" || $net in $candidates || $arrival > [dict get $means ss] - $lead} continue
        lappend candidates $net
      }
    }

    # Buffers
    incr count
    lassign [clock_cell $block $buffer_master macro_clock_buffer_$count macro_clock_$count $pin_x $pin_y] buffer pin_net
    foreach pair $pairs {
      [lindex $pair 0] connect $pin_net
    }
    lassign [clock_cell $block $buffer_master macro_clock_tap_$count macro_clock_wire_$count $pin_x $pin_y] tap wire_net
    [$buffer findITerm A] connect $wire_net
    set input [$tap findITerm A]

    # Trial of each net
    set tried {}
    foreach net $candidates {
      set location [tap_location $net $pin_x $pin_y]
      if {$location eq ""} continue
      $tap setLocation {*}$location
      $input connect $net
      set got [macro_lead $macro_pin $means]
      $input disconnect
      puts [format "macro %s: lead %.1f ps (SS), %.1f ps (FF) from net %s" $name {*}$got [$net getName]]
      lappend tried [list [lead_miss $got $lead] $net]
    }
    if {[llength $tried] == 0} {
      error "macro $name: no tree net to tap"
    }

    # Tap size on the best nets
    set nets [lmap entry [lrange [lsort -real -index 0 $tried] 0 1] {lindex $entry 1}]
    lassign [best_tap $tap $nets [concat $buffer_master $tap_masters] \
      [list macro_lead $macro_pin $means] $lead [list $pin_x $pin_y]] miss net tap_master got
    puts [format "macro %s: lead %.1f ps (SS), %.1f ps (FF) with a %s tap on net %s" $name {*}$got $tap_master [$net getName]]
    $tap setLocation {*}[tap_location $net $pin_x $pin_y]
    $tap swapMaster [$db findMaster $tap_master]
    $input connect $net
  }
  estimate_parasitics -placement
}

# Leads at SS and FF over the means of the launch registers.
proc macro_lead {macro_pin means} {
  estimate_parasitics -placement
  return [list [expr {[dict get $means ss] - [clock_arrival $macro_pin ss]}] \
    [expr {[dict get $means ff] - [clock_arrival $macro_pin ff]}]]
}

# Worst distance of the leads (SS, FF) from the aim, which is one figure for
# both corners or one for each. Where the leads also give the earliest
# register at each corner, one past the limit costs far more than any miss
# of the aim, since sign-off bounds every port register's distance from the
# mean.
proc lead_miss {leads aim {limit ""}} {
  if {[llength $aim] == 1} {
    set aim [list $aim $aim]
  }
  set miss [tcl::mathfunc::max {*}[lmap value [lrange $leads 0 1] target $aim {expr {abs($value - $target)}}]]
  if {$limit ne ""} {
    foreach earliest [lrange $leads 2 3] {
      if {$earliest > $limit} {
        set miss [expr {$miss + 100.0 + $earliest - $limit}]
      }
    }
  }
  return $miss
}

# Lead of each macro's clock pins over the mean of its launch registers at
# both corners, and over the earliest of them at FF, where hold binds.
proc report_macro_taps {block detached file} {
  set report [open $file w]
  puts $report [format "%-32s %8s %8s %9s" macro lead_ss lead_ff least_ff]
  set done {}
  foreach pair $detached {
    set iterm [lindex $pair 0]
    set inst [$iterm getInst]
    if {[$inst getName] in $done} continue
    lappend done [$inst getName]
    set macro_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set flops [macro_launch_flops $block $inst]
    set figures {}
    foreach scene {ss ff} {
      set arrivals [lmap pin $flops {clock_arrival $pin $scene}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set macro_arrival [clock_arrival $macro_pin $scene]
      lappend figures [expr {$mean - $macro_arrival}]
    }
    lappend figures [expr {[tcl::mathfunc::min {*}$arrivals] - $macro_arrival}]
    puts $report [format "%-32s %8.1f %8.1f %9.1f" [$inst getName] {*}$figures]
  }
  close $report
}

# Clock pins of the registers that capture the given input ports.
proc port_capture_clocks {block ports} {
  set iterms {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && $iterm ni $iterms} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Port registers are taken off their leaves in groups along the edge, and
# each group gets its own buffer beside it, tapped from a net up to levels
# above their leaf and sized so that the group's mean arrival lies nearest
# the leads (SS, FF) before the mean of all registers, with no register of
# the group more than limit ahead of that mean. Taps higher up drew
# long wires whose lead grew by 15 ps at SS once extracted, and the ECO
# sizes the buffers again on the extracted wires.
# Groups along one edge often share a tap net, and each buffer that joins
# it later slows the groups chosen before, so every group is chosen again
# with all the others in place.
proc attach_port_clocks {block iterms lead limit group_size tap_masters {levels 2} {passes 2}} {
  set db [ord::get_db]
  set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
  set domains {}
  foreach iterm $iterms {
    dict lappend domains [[lindex [buffered_clock_nets $iterm] end] getName] \
      [list [lindex [iterm_centre $iterm] 0] $iterm]
  }
  set groups {}
  dict for {domain entries} $domains {
    set by_x [lmap entry [lsort -real -index 0 $entries] {lindex $entry 1}]
    for {set start 0} {$start < [llength $by_x]} {incr start $group_size} {
      lappend groups [lrange $by_x $start [expr {$start + $group_size - 1}]]
    }
  }
  set count 0
  set taps {}
  foreach group $groups {
    set xs [lmap iterm $group {lindex [iterm_centre $iterm] 0}]
    set ys [lmap iterm $group {lindex [iterm_centre $iterm] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set candidates [lrange [buffered_clock_nets [lindex $group 0]] 1 $levels]

    incr count
    lassign [clock_cell $block [lindex $tap_masters 0] port_clock_buffer_$count port_clock_$count $x $y] buffer net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/CLK}]
    lappend taps [list $buffer [lmap candidate $candidates {$candidate getName}] $pins]

    lassign [best_tap $buffer $candidates $tap_masters [list placed_group_lead $pins $means] $lead 0 $limit] \
      miss candidate master got
    [$buffer findITerm A] connect $candidate
    $buffer swapMaster [$db findMaster $master]
  }

  # Second choice
  # The leaves that lost all their registers go first, since each still
  # loads the net above it, and a net above them may go with them.
  set removed [lindex [remove_unloaded_clock_buffers $block] 0]
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach tap $taps {
      lassign $tap buffer names pins
      set candidates [lsearch -all -inline -not [lmap name $names {$block findNet $name}] NULL]
      [$buffer findITerm A] disconnect
      lassign [best_tap $buffer $candidates $tap_masters [list placed_group_lead $pins $means] $lead 0 $limit] \
        miss candidate master got
      [$buffer findITerm A] connect $candidate
      $buffer swapMaster [$db findMaster $master]
    }
  }

  set report [list "[llength $removed] emptied leaves removed: [join $removed]"]
  foreach tap $taps {
    lassign $tap buffer names pins
    lappend report [format "%s %2d registers %s on %s lead_ss %.1f lead_ff %.1f earliest_ss %.1f earliest_ff %.1f" \
      [$buffer getName] [llength $pins] \
      [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName] {*}[placed_group_lead $pins $means]]
  }
  estimate_parasitics -placement
  return $report
}

proc placed_group_lead {pins means} {
  estimate_parasitics -placement
  return [group_lead $pins $means]
}

# Every net and master for a tap cell, measured by a command that gives the
# leads; returns the miss, net, master and leads of the best. Where move is
# the location of the tap's load, the cell stands by each net's driver in
# turn.
proc best_tap {cell nets masters measure aim move {limit ""}} {
  set db [ord::get_db]
  set input [$cell findITerm A]
  set best ""
  foreach net $nets {
    if {[llength $move] == 2} {
      $cell setLocation {*}[tap_location $net {*}$move]
    }
    $input connect $net
    foreach master $masters {
      $cell swapMaster [$db findMaster $master]
      set got [{*}$measure]
      set miss [lead_miss $got $aim $limit]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $master $got]
      }
    }
    $input disconnect
  }
  return $best
}

# Leads of a group's mean and of its earliest register, at SS and FF.
proc group_lead {pins means} {
  set leads {}
  set earliest {}
  foreach corner {ss ff} {
    set arrivals [lmap pin $pins {clock_arrival $pin $corner}]
    lappend leads [expr {[dict get $means $corner] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend earliest [expr {[dict get $means $corner] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  return [concat $leads $earliest]
}

# The port registers' clock buffers are sized again on the wires as they
# stand, for the leads (SS, FF) over the mean of all registers, and the
# limit on the earliest register.
proc trim_port_clocks {block lead limit masters file} {
  set db [ord::get_db]
  set means [dict create ss [mean_clock_arrival clk ss] ff [mean_clock_arrival clk ff]]
  set report [open $file w]
  foreach buffer [$block getInsts] {
    if {![string match port_clock_buffer_* [$buffer getName]]} continue
    set pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set old_master [[$buffer getMaster] getName]
    set old [group_lead $pins $means]
    set best [list [lead_miss $old $lead $limit] $old_master $old]
    foreach master $masters {
      $buffer swapMaster [$db findMaster $master]
      set got [group_lead $pins $means]
      set miss [lead_miss $got $lead $limit]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $master $got]
      }
    }
    lassign $best miss master got
    $buffer swapMaster [$db findMaster $master]
    puts $report [format "%s %2d registers %s to %s lead_ss %.1f to %.1f lead_ff %.1f to %.1f earliest_ss %.1f earliest_ff %.1f" \
      [$buffer getName] [llength $pins] $old_master $master [lindex $old 0] [lindex $got 0] [lindex $old 1] [lindex $got 1] \
      [lindex $got 2] [lindex $got 3]]
  }
  close $report
}

# Clock buffers whose net reaches no pin, once their loads have moved to
# taps, are deleted with their nets, again and again, since a parent can be
# left empty in turn. Returns the names of the cells and the nets that fed
# them, which lose a pin.
proc remove_unloaded_clock_buffers {block} {
  set removed {}
  set inputs {}
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
      if {[llength $loads] == 0} {
        lappend found [list $inst $net]
      }
    }
    if {[llength $found] == 0} break
    foreach pair $found {
      lassign $pair inst net
      lappend removed [$inst getName]
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        dict set inputs [$input getName] 1
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set nets {}
  foreach name [dict keys $inputs] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [list $removed $nets]
}

# Clock nets from a register's clock pin up through tree buffers, ending
# with the net of the first driver that is no buffer (a clock gate or the
# port), so that a tap on any of them keeps the register's gating.
proc buffered_clock_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Mean location of the instances of the given pins, in database units.
proc iterm_centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# The nets from each given port through its chain of buffers, as far as the
# chain has one load a net.
proc port_buffer_nets {block ports} {
  set nets {}
  foreach port [get_ports $ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
      if {[llength $loads] != 1} break
      set load [[lindex $loads 0] getInst]
      if {![string match BUF* [[$load getMaster] getName]]} break
      set net [[$load findITerm Y] getNet]
    }
  }
  return $nets
}

# The nets of the buffer and inverter trees below the given ports.
proc buffer_tree_nets {block ports} {
  set found {}
  set queue {}
  foreach port [get_ports $ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# CLOCK GATE CLONES
# Synthesis gives each enable one clock gate, however far apart its
# registers lie, and the tree below a gate whose registers span the die took
# up to 250 ps where the main tree's leaves are balanced within 40 (run 10).
# Before the tree is built, the registers of each gate are split by a
# square grid of the given pitch; the gate keeps the largest group and moves
# to its middle, and a copy in the middle of each other group takes that
# group, on the same clock, enable and test enable. Returns a line for the
# report.
proc clone_clock_gates {block pitch_um} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set gates 0
  set clones 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set groups {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups "[expr {$x / $pitch}] [expr {$y / $pitch}]" $iterm
    }
    if {[dict size $groups] == 0} continue
    set ranked [lsort -integer -decreasing -index 1 [lmap {key iterms} $groups {list $key [llength $iterms]}]]
    set first 1
    foreach entry $ranked {
      set key [lindex $entry 0]
      set iterms [dict get $groups $key]
      lassign [iterm_centroid $iterms] cx cy
      # The gate itself goes to the middle of its largest group: the placer
      # does not pull a gate towards the registers that its clock output
      # reaches, and left some 120 um away.
      if {$first} {
        set first 0
        $inst setLocation $cx $cy
        incr moved
        continue
      }
      if {[llength $ranked] > 1 && $key eq [lindex $ranked 1 0]} {
        incr gates
      }
      set name [$inst getName]_clone_$clones
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
  }
  return "$moved clock gates moved to their registers, and $clones copies for $gates gates whose registers span more than one ${pitch_um} um square"
}


# Each clock gate takes the smallest master whose load limit covers its
# registers; returns a line for the report.
proc size_clock_gates {block sizes} {
  set db [ord::get_db]
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads [llength [lsearch -all -inline -not [lmap iterm [$output getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]]
    foreach {most master} $sizes {
      if {$loads <= $most} break
    }
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [$db findMaster $master]
    }
    dict incr counts $master
  }
  return "clock gates by master: $counts"
}
