source $::env(FLOW_DIR)/load.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
source $::env(FLOW_DIR)/taps.tcl
add_missing_taps [ord::get_db_block] $tap_master $tap_distance

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 pitch is below the macro width, so every macro has straps of both
# nets across its M4 supply stripes.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $row_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# ROW END PAIRS
# The M5 pairs over a macro meet no rail, so the rows beside a macro column
# are fed from one side only. Where the nearest pair over the rows is more
# than row_end_reach from a row end, a pair is added just inside that end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {[$core xMin] / double($dbu)}]
set core_high [expr {[$core xMax] / double($dbu)}]
set pair_span [expr {2 * $m5_width + $m5_spacing}]
set core_pairs {}
for {set x $m5_offset} {$x < $core_high} {set x [expr {$x + $m5_pitch}]} {
  lappend core_pairs [expr {$x - $m5_width / 2}]
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box xMin] / double($dbu)}]
  set high [expr {[$box xMax] / double($dbu)}]
  set ys [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$low > $core_low} {
    dict lappend row_ends [list west $low $high] {*}$ys
  }
  if {$high < $core_high} {
    dict lappend row_ends [list east $high $low] {*}$ys
  }
}

set row_end_pairs {}
dict for {end ys} $row_ends {
  lassign $end side x other
  set gap Inf
  foreach left $core_pairs {
    set right [expr {$left + $pair_span}]
    if {$side eq "west" && $left >= $x && $right <= $other} {
      set gap [expr {min($gap, $left - $x)}]
    }
    if {$side eq "east" && $right <= $x && $left >= $other} {
      set gap [expr {min($gap, $x - $right)}]
    }
  }
  if {$gap <= $row_end_reach} continue
  set left [expr {$side eq "west" ? $x + $row_end_inset : $x - $row_end_inset - $pair_span}]
  lappend row_end_pairs [list $left [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  puts [format "row end pair at %.3f um, %s end of rows at %.3f um, %.2f um from the nearest pair" $left $side $x $gap]
}

# CLOCK PORT PAIR
# The clock port's first buffers and the macro clock taps crowd the rows
# between the pairs either side of the port, so a pair is added there over
# the whole height. It stands in the gap between edge pins nearest the
# port, with wide-metal spacing to every pin track.
set clock_box [[$block findBTerm $clock_port] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set west_end -Inf
set east_start Inf
foreach left $core_pairs {
  set right [expr {$left + $pair_span}]
  if {$right <= $clock_x} {
    set west_end [expr {max($west_end, $right)}]
  }
  if {$left >= $clock_x} {
    set east_start [expr {min($east_start, $left)}]
  }
}
set taken [list [list $west_end $west_end] [list $east_start $east_start]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      set low [expr {[$box xMin] / double($dbu)}]
      set high [expr {[$box xMax] / double($dbu)}]
      if {$high > $west_end && $low < $east_start} {
        lappend taken [list $low $high]
      }
    }
  }
}
set taken [lsort -real -index 0 $taken]
set clock_pair ""
foreach before [lrange $taken 0 end-1] after [lrange $taken 1 end] {
  set low [expr {[lindex $before 1] + $m5_spacing}]
  set high [expr {[lindex $after 0] - $m5_spacing}]
  if {$high - $low < $pair_span} continue
  set left [expr {($low + $high - $pair_span) / 2.0}]
  if {$clock_pair eq "" || abs($left - $clock_x) < abs($clock_pair - $clock_x)} {
    set clock_pair $left
  }
}
if {$clock_pair eq ""} {
  error "no gap between the edge pins for a pair beside $clock_port"
}
puts [format "clock port pair at %.3f um, between %.3f and %.3f um" $clock_pair $west_end $east_start]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset [format %.3f [expr {$clock_pair + $m5_width / 2 - $core_low}]] -number_of_straps 1

# The row end pairs stop at the rows that they serve, and short of the pins
# on the north and south edges, by M5 blockages held for the grid alone.
set m5 [[[ord::get_db] getTech] findLayer M5]
set blockages {}
foreach pair $row_end_pairs {
  lassign $pair left low high
  set low [expr {round(max($low, $pair_edge_clearance) * $dbu)}]
  set high [expr {round(min($high, [$core yMax] / double($dbu) - $pair_edge_clearance) * $dbu)}]
  set x0 [expr {round(($left - $m5_spacing) * $dbu)}]
  set x1 [expr {round(($left + $pair_span + $m5_spacing) * $dbu)}]
  lappend blockages [odb::dbObstruction_create $block $m5 $x0 [$core yMin] $x1 $low]
  lappend blockages [odb::dbObstruction_create $block $m5 $x0 $high $x1 [$core yMax]]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset [format %.3f [expr {$left + $m5_width / 2 - $core_low}]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master \
  -halo "$macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y"
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
