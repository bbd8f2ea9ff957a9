source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT BUFFERS
# Ports under case analysis, and the scan outputs behind their enable gates,
# are constant in this mode and skipped by the port buffering, so they get
# their buffer by hand: they switch in the test modes.
proc insert_port_buffer {block bterm cell} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name port_net_$name
}

buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports $case_ports] {
  insert_port_buffer $block [$block findBTerm [get_full_name $port]] $port_buffer
}

# ELECTRICAL REPAIR
# The scan enable is held by case analysis in this mode, and is buffered
# all the same because it fans out to every scan flop and clock gate.
repair_design -case_ports
detailed_placement

# TIMING REPAIR
# A second pass may use the cells that the first was denied, so that they
# go only where the first pass left a miss.
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes
if {[llength $late_cells] > 0} {
  set still_barred {}
  foreach pattern $dont_use {
    if {$pattern in $late_cells} {
      unset_dont_use [get_lib_cells */$pattern]
    } else {
      lappend still_barred $pattern
    }
  }
  set_dont_use $still_barred
  repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes
}

# PORT BUFFER CHECK
# The port buffering leaves an input alone where its one load is already a
# buffer, and timing repair may then take that buffer out (wb3_ready in run
# 24). Each input that now meets logic gets its port buffer here.
set held_ports [lmap port [get_ports $case_ports] {get_full_name $port}]
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getName] in $held_ports || [$bterm getNet] eq "NULL"} continue
  set loads [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_port_buffer $block $bterm $port_buffer
  puts "port buffer inserted again at [$bterm getName]"
}
detailed_placement
check_placement -verbose

# RELEASED REGIONS
# The regions named in released_regions hold their members through global
# and detailed placement. Once the members are legal, the region is taken
# away, so that the clock tree and later repair may put cells in its free
# room, beside the members that they serve. Released after global placement
# instead, the region let legalization push registers of the arbiter up to
# 7.9 um out of it, into the SRAM pin channels (run 28).
if {[info exists released_regions]} {
  set block [ord::get_db_block]
  foreach name $released_regions {
    set group [$block findGroup $name]
    set region [$block findRegion $name]
    if {$group eq "NULL" || $region eq "NULL"} {
      error "no region $name to release"
    }
    set count [llength [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    puts "region $name released with $count members"
  }
}

# REPORTS
estimate_parasitics -placement
set report $level_dir/reports/placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_failing_paths -format tsv -max_count 200 -file $level_dir/reports/failing_paths.tsv
report_design_area >> $report

# VT MIX
# Taps are left out of the count, which makes the share a little larger.
set vt_counts [dict create SL 0 L 0 R 0]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic_cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set out [open $report a]
puts $out [format "slvt_share %.2f%% (%d of %d cells, taps left out), limit %.0f%%" \
  [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}] [dict get $vt_counts SL] $logic_cells [expr {100 * $slvt_limit}]]
puts $out [format "lvt_share %.2f%%, rvt_share %.2f%%" \
  [expr {100.0 * [dict get $vt_counts L] / $logic_cells}] [expr {100.0 * [dict get $vt_counts R] / $logic_cells}]]
close $out

save_stage 6_detail_place
