# Mean of the early and late arrival of a rising clock at a pin, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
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
# the macro's clock pins. The net is the latest one that brings the pins at
# least lead ps before the mean of the macro's free-running launch
# registers, found by trying the nets above the launch registers nearest the
# pins. The tap's size then trims the lead.
proc attach_macro_clocks {block detached lead buffer_master tap_masters} {
  set db [ord::get_db]
  set master [$db findMaster $buffer_master]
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
    set arrivals {}
    set ranked {}
    foreach pin [macro_launch_flops $block $macro] {
      set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
      set chain [free_clock_nets $iterm ss]
      if {[llength $chain] == 0 || [lindex $chain 0 0] ne [$iterm getNet]} continue
      lappend arrivals [clock_arrival $pin ss]
      lassign [iterm_centre $iterm] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $chain]
    }
    if {[llength $arrivals] == 0} {
      puts "macro $name has no free-running launch register, so it keeps its old net"
      foreach pair $pairs {
        [lindex $pair 0] connect [lindex $pair 1]
      }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "macro %s: %d free launch registers at %.1f ps" $name [llength $arrivals] $mean]
    set candidates {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
      foreach step [lindex $entry 1] {
        lassign $step net arrival
        if {$arrival eq "" || $net in $candidates || $arrival > $mean - $lead} continue
        lappend candidates $net
      }
    }

    # Buffers
    incr count
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$count"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "macro_clock_$count"]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    foreach pair $pairs {
      [lindex $pair 0] connect $pin_net
    }
    set tap [odb::dbInst_create $block $master "macro_clock_tap_$count"]
    $tap setPlacementStatus PLACED
    set wire_net [odb::dbNet_create $block "macro_clock_wire_$count"]
    $wire_net setSigType CLOCK
    [$tap findITerm Y] connect $wire_net
    [$buffer findITerm A] connect $wire_net
    set input [$tap findITerm A]

    # Trial of each net
    set best_net ""
    set best_lead ""
    set earliest_net ""
    set earliest_lead ""
    foreach net $candidates {
      set location [driver_location $net]
      if {$location eq ""} continue
      $tap setLocation {*}$location
      $input connect $net
      set got [macro_lead $macro_pin $mean]
      $input disconnect
      puts [format "macro %s: lead %.1f ps from net %s" $name $got [$net getName]]
      if {$got >= $lead && ($best_lead eq "" || $got < $best_lead)} {
        set best_lead $got
        set best_net $net
      }
      if {$earliest_lead eq "" || $got > $earliest_lead} {
        set earliest_lead $got
        set earliest_net $net
      }
    }
    if {$best_net eq ""} {
      set best_net $earliest_net
      set best_lead $earliest_lead
    }
    $tap setLocation {*}[driver_location $best_net]
    $input connect $best_net

    # Tap size
    set best_master $buffer_master
    foreach tap_master $tap_masters {
      $tap swapMaster [$db findMaster $tap_master]
      set got [macro_lead $macro_pin $mean]
      puts [format "macro %s: lead %.1f ps with a %s tap" $name $got $tap_master]
      if {abs($got - $lead) < abs($best_lead - $lead)} {
        set best_lead $got
        set best_master $tap_master
      }
    }
    $tap swapMaster [$db findMaster $best_master]
  }
  estimate_parasitics -placement
}

proc macro_lead {macro_pin mean} {
  estimate_parasitics -placement
  return [expr {$mean - [clock_arrival $macro_pin ss]}]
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
