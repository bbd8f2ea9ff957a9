set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FLOW_DIR)/eco_routing.tcl

set block [ord::get_db_block]

# PARASITICS
# Sign-off's own parasitics are read where a run has left them, else the
# routed wires are extracted here.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner ss $spef_dir/SS.spef
  read_spef -corner ff $spef_dir/FF.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  time_extracted_wires $level_dir/eco_before.spef
}
report_stage_timing $level_dir/reports/eco_before.rpt

# CELLS BEFORE THE EDIT
set before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# EDIT
remove_fillers
global_route -start_incremental
set neighbours {}

# PARTITION CLOCK CHAINS
# The chains at the partitions' clock pins were sized on placement
# estimates; they are trimmed here on the extracted wires.
set reroute {}
if {[info exists partitions]} {
  source $::env(FLOW_DIR)/clock_trunk.tcl
  lassign [trim_partition_clocks $block $partitions $partition_clock_pin $partition_insertions 2 \
    $partition_clock_aim] reroute lines
  # The band's own tree takes the flavor of band_tree_flavor before its
  # chain is trimmed (see the setting). The band buffers are kept from
  # repair, so they are released for the swap alone.
  if {[info exists band_tree_flavor]} {
    set band_roots [lmap index {0 1 2 3} {
      expr {[set inst [$block findInst clock_band_$index]] ne "NULL" && [$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $band_roots {
      $inst setDoNotTouch 0
    }
    puts "eco: [flavor_band_trees $block $band_tree_flavor] band tree buffers made $band_tree_flavor"
    foreach inst $band_roots {
      $inst setDoNotTouch 1
    }
  }
  lassign [trim_band_clocks $block {ss ff} 3 [expr {[info exists band_clock_aim] ? $band_clock_aim : {}}] \
    [expr {[info exists band_chain_flavors] ? $band_chain_flavors : {}}]] band_nets band_lines
  set reroute [concat $reroute $band_nets]
  set lines [concat $lines $band_lines]
  set report [open $level_dir/reports/partition_clocks_eco.rpt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
}

# NETS KEPT FROM REPAIR
# Earlier stages kept these nets from repair, because on estimates their
# hold and setup could not both be met. On the extracted wires hold is
# repaired there too, which inserts no buffer that would break setup.
if {[info exists repair_kept_ports]} {
  set released 0
  foreach net [port_buffer_nets $block $repair_kept_ports] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr released
    }
  }
  puts "eco: $released nets released for repair"
}

# INPUT HOLD BUFFERS
# Hold buffers that earlier stages put between an input port and its
# registers were sized on estimates, and each costs about two and a half
# times its FF delay in setup at SS. They are taken out, and hold there is
# repaired again on the extracted wires.
set port_holds {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]]} {
      lappend port_holds $inst
    }
    set net [[$inst findITerm Y] getNet]
  }
}
foreach inst $port_holds {
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
    if {[$iterm getInst] ni $port_holds} {
      dict set neighbours [[$iterm getInst] getName] 1
    }
  }
}
puts "eco: [llength $port_holds] hold buffers off the inputs"
if {[llength $port_holds] > 0} {
  remove_buffers {*}[lmap inst $port_holds {$inst getName}]
}

# PORT REGISTER CLOCKS
# The port registers' leads came 3 to 5 ps short of the tree's estimates
# once extracted, so their clock buffers are sized again, within the same
# limit on the earliest register.
if {[info exists port_clock_ports]} {
  trim_port_clocks $block $eco_port_clock_lead $port_clock_lead_limit $port_clock_buffers \
    $level_dir/reports/port_clocks_eco.rpt
}

# CLOCK GATE DRIVE
# Clock gates are sized in the tree stage by their number of registers, but
# a copied gate may drive two registers 40 um apart, and an ICGx1 then gave
# 89.6 ps of clock slew at TT against 60 ps (run 19). On the extracted wires,
# each gate whose registers see more than clock_gate_slew_limit ps at SS is
# made one size larger, up to three times.
proc clock_gate_slews {block limit} {
  set slow {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $limit} {
      lappend slow [list [$block findInst [get_full_name $cell]] $worst]
    }
  }
  return $slow
}
if {[info exists clock_gate_slew_limit]} {
  set report [open $level_dir/reports/clock_gate_drive.rpt w]
  for {set round 1} {$round <= 3} {incr round} {
    set slow [clock_gate_slews $block $clock_gate_slew_limit]
    puts $report "round $round: [llength $slow] gates over $clock_gate_slew_limit ps at SS"
    if {[llength $slow] == 0} break
    foreach entry $slow {
      lassign $entry inst worst
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $clock_gate_steps $master]
      if {$index < 0 || $index + 1 >= [llength $clock_gate_steps]} {
        puts $report [format "  %s %s %.1f ps, no larger gate" [$inst getName] $master $worst]
        continue
      }
      set larger [lindex $clock_gate_steps [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts $report [format "  %s %s %.1f ps, now %s" [$inst getName] $master $worst $larger]
    }
  }
  close $report
  puts "eco: clock gates sized, [llength [clock_gate_slews $block $clock_gate_slew_limit]] left over $clock_gate_slew_limit ps"
}

# NETS OF HELD PORTS
# The functional SDC holds the scan enable, test mode and TAP reset by case
# analysis, and electrical repair passes held nets by; on the tree stage's
# estimates their nets also met their limits. Once extracted, the scan enable reached 1.06 ns of slew
# at clock gates that had moved to their registers (run 11). Their trees are
# repaired here alone: the case analysis is lifted, every other net is kept
# from the repair, and the SDC is read again after it.
if {[info exists electrical_free_ports]} {
  # The TAP reset's tree had grown into a chain of 56 buffers from the
  # repairs of earlier stages and reached the TAP registers 2.49 ns after
  # the pin, against 2 ns (run 18, bist mode); electrical repair, given the
  # bare net, built a chain again (2.27 ns). Its buffers are taken out and a
  # tree is built in their place (see reset_tree.tcl), which is kept from
  # the repairs below.
  if {[info exists rebuilt_reset_ports]} {
    set names {}
    foreach net [dict values [buffer_tree_nets $block $rebuilt_reset_ports]] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend names [$inst getName]
        }
      }
    }
    puts "eco: [llength $names] buffers off [join $rebuilt_reset_ports {, }]"
    if {[llength $names] > 0} {
      remove_buffers {*}$names
    }
    source $::env(FLOW_DIR)/reset_tree.tcl
    set report [open $level_dir/reports/reset_tree.rpt w]
    foreach port $rebuilt_reset_ports {
      lassign [build_reset_tree $block $port $reset_tree_buffer $reset_tree_leaf_sinks \
        $reset_tree_segment $reset_tree_alpha] cells nets lines
      puts $report [join $lines \n]
      puts "eco: $port tree of [llength $cells] buffers"
    }
    close $report
  }
  set free_nets [buffer_tree_nets $block $electrical_free_ports]
  # The engines' scan outputs are held too, and one crosses 350 um to the
  # reset synchronizer's scan input (0.58 ns of slew in run 19).
  if {[info exists electrical_free_pins]} {
    foreach pin [get_pins $electrical_free_pins] {
      set net [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
      set net [$net getNet]
      if {$net ne "NULL"} {
        dict set free_nets [$net getName] $net
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis [get_ports $electrical_free_ports]
  if {[info exists electrical_free_pins]} {
    unset_case_analysis [get_pins $electrical_free_pins]
  }
  puts "eco: [dict size $free_nets] nets of [join $electrical_free_ports {, }] repaired alone"
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# INPUT CELLS IN SLVT
# Setup at SS and hold at FF into the pixel slices share one window, and a
# picosecond of delay at FF costs 2.5 to 3.5 ps at SS in the RVT buffers and
# gates between the ports and the slice registers (run 18). Those cells are
# swapped for their SLVT twins before each repair, hold buffers included.
proc swap_input_cells {block ports flavor} {
  set swapped 0
  set queue [lmap port [get_ports $ports] {[$block findBTerm [get_full_name $port]] getNet}]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential]} continue
      if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_$flavor twin]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr swapped
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $swapped
}

# REPAIR
# Setup and hold meet on the pixel inputs with a few picoseconds to spare
# at each corner, so each repair runs twice, hold last. Electrical repair is
# left out: on the extracted top of run 10 it buffered 1,086 nets and took
# setup from -34.9 to -269.8 ps, for two slew misses.
# Where the input cells go SLVT, hold is repaired with SLVT buffers alone,
# because the RVT hold buffers that repair picks took 2.5 ps at SS for each
# picosecond at FF and left the pixel inputs 5.8 ps short of hold (run 18).
foreach round {1 2} {
  if {[info exists slvt_input_ports]} {
    puts "eco: [swap_input_cells $block $slvt_input_ports SL] input cells in SLVT"
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_passes
  if {[info exists slvt_input_ports]} {
    set slow_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
    set_dont_use $slow_buffers
    unset_dont_use [get_lib_cells BUF*_ASAP7_75t_SL]
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  if {[info exists slvt_input_ports]} {
    unset_dont_use $slow_buffers
    set_dont_use $dont_use
  }
}

# Repair may move clock pins too, so a clock buffer left without loads is
# taken out and the net that fed it is routed again.
if {$level eq "dbf_engine"} {
  lassign [remove_unloaded_clock_buffers $block] removed fed
  puts "eco: [llength $removed] clock buffers without loads removed [join $removed]"
  set reroute [concat $reroute $fed]
}

route_changes $block $before $neighbours $reroute $level_dir/reports/eco_route_drc.rpt

# ROUTED REPAIR
# The edits above are timed on estimates for the nets that they touch, and
# the route then moved their neighbours too: on the top with the north
# band's straps, setup went from +4.9 ps on those estimates to -21.3 ps once
# routed and extracted, on the above-row store's write data. Where the level
# sets routed_repair_rounds, timing is repaired again on the extracted
# wires, routed and extracted anew, in rounds that are taken back if they
# end worse. Hold keeps to SLVT buffers, as above.
if {[info exists routed_repair_rounds]} {
  if {[info exists slvt_input_ports]} {
    set_dont_use $slow_buffers
    unset_dont_use [get_lib_cells BUF*_ASAP7_75t_SL]
  }
  source $::env(ECO_HOOK)
  repair_on_routes $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
    $platform_dir/rcx_patterns.rules $min_routing_layer $max_routing_layer
  if {[info exists slvt_input_ports]} {
    unset_dont_use $slow_buffers
    set_dont_use $dont_use
  }
}

# SIGN-OFF EXTRACTION
# The routed repair above reads the router's own extraction. Where the
# level sets open_repair_rounds, the layout is then extracted as sign-off
# extracts it (see extraction.tcl), and setup and hold are repaired on that,
# routed again and extracted anew, until both meet their margins or the
# rounds are spent. Each round's timing before its repair is reported.
if {[info exists open_repair_rounds] && [info exists open_extraction] && $open_extraction} {
  for {set round 1} {$round <= $open_repair_rounds} {incr round} {
    time_extracted_wires $level_dir/eco_open_$round.spef
    report_stage_timing $level_dir/reports/eco_open_$round.rpt
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    puts [format "eco: open extraction, round %d: setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
    file delete $level_dir/eco_open_$round.spef
    if {$setup_slack >= $open_setup_margin && $hold_slack >= $open_hold_margin} break
    set before [placed_cells $block]
    global_route -start_incremental
    if {[info exists slvt_input_ports]} {
      puts "eco: [swap_input_cells $block $slvt_input_ports SL] input cells in SLVT"
    }
    repair_timing -setup -setup_margin $open_setup_margin -max_passes $repair_passes
    if {[info exists slvt_input_ports]} {
      set_dont_use $slow_buffers
      unset_dont_use [get_lib_cells BUF*_ASAP7_75t_SL]
    }
    repair_timing -hold -hold_margin $open_hold_margin
    if {[info exists slvt_input_ports]} {
      unset_dont_use $slow_buffers
      set_dont_use $dont_use
    }
    route_changes $block $before {} {} $level_dir/reports/eco_route_drc.rpt
  }
}
# PIXEL WINDOW
# Repair leaves a few pixel input registers just short of setup at SS while
# their hold at FF stands 10 ps or more clear, or the other way round: the
# hold buffers that it put there are BUFx4 cells, and it does not size them
# down again. Run 25's second build ended at -3.3 ps of setup at SS on six
# slice 3 registers that kept +11.3 ps of hold at FF. Each cell between a
# pixel port and a register under the margin below takes the size and flavor
# that leaves its neighbourhood the most slack, on the sign-off extraction.

# Worst setup or hold slack over the given pins, at any corner.
proc window_worst {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The cells on the paths from the given ports to registers that miss setup
# or hold by less than margin take, of their own footprint or a narrower
# buffer and of the three flavors, the master that leaves the worst slack
# at the registers around them largest. Returns how many were changed.
proc size_window_cells {block ports margin} {
  set db [ord::get_db]
  set port_cells [lmap cell [get_fanout -from [get_ports $ports] -only_cells] {expr {[get_full_name $cell] ne "" ? [get_full_name $cell] : [continue]}}]
  set ends [get_fanout -from [get_ports $ports] -endpoints_only]
  set changed 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set failing [lmap pin $ends {expr {[window_worst [list $pin]] < $margin ? $pin : [continue]}}]
    puts "window pass $pass: [llength $failing] registers under $margin ps"
    if {[llength $failing] == 0} break
    set moved 0
    foreach end $failing {
      foreach cell [get_fanin -to $end -only_cells] {
        set cell_name [get_full_name $cell]
        if {$cell_name eq "" || [lsearch -exact $port_cells $cell_name] < 0} continue
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        set name [$master getName]
        set from {}
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
          set source [$net getFirstOutput]
          if {$source ne "NULL"} {
            lappend from [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
          } else {
            foreach bterm [$net getBTerms] {
              lappend from [get_ports [$bterm getName]]
            }
          }
        }
        set around [get_fanout -from $from -endpoints_only]
        set shapes [list [regsub {_ASAP7_75t_(R|L|SL)$} $name {}]]
        if {[string match BUF* $name]} {
          lappend shapes BUFx2 BUFx3 BUFx4
        }
        set best $name
        set best_slack [window_worst $around]
        foreach shape [lsort -unique $shapes] {
          foreach flavor {SL L R} {
            set candidate [$db findMaster ${shape}_ASAP7_75t_$flavor]
            if {$candidate eq "NULL" || [$candidate getWidth] > [$master getWidth]} continue
            $inst swapMaster $candidate
            set slack [window_worst $around]
            if {$slack > $best_slack + 0.05} {
              set best [$candidate getName]
              set best_slack $slack
            }
          }
        }
        $inst swapMaster [$db findMaster $best]
        if {$best ne $name} {
          puts "window: [$inst getName] $name -> $best, [format %.1f $best_slack] ps around it"
          incr moved
        }
      }
    }
    incr changed $moved
    if {$moved == 0} break
  }
  return $changed
}

if {[info exists slvt_input_ports] && [info exists open_extraction] && $open_extraction} {
  set window_margin 3.0   ;# ps
  time_extracted_wires $level_dir/eco_window.spef
  report_stage_timing $level_dir/reports/eco_window.rpt
  set before [placed_cells $block]
  global_route -start_incremental
  puts "eco: [size_window_cells $block $slvt_input_ports $window_margin] cells on the pixel inputs sized"
  file delete $level_dir/eco_window.spef
  route_changes $block $before {} {} $level_dir/reports/eco_route_drc.rpt
}
check_antennas -report_file $level_dir/reports/antenna_eco.rpt

finish_stage $block 11_eco
