source $::env(FLOW_DIR)/load.tcl

# TOOL SETTINGS
# The place and route tool's own settings, kept in the database for every
# later stage.
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ENGINE SIZE
set engine_master [$db findMaster $partition_master]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
set sram_master_db [$db findMaster $sram_master]
set sram_width  [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# DIE SIZE
# The engines and their channels set the width, the 3:1 outline sets the
# height, and the spine takes what is left under the engines. The spine must
# hold the SRAM band and a logic band below it.
set row_height 0.27
set band_north [snap $band_north $row_height]
set engine_step [expr {floor(($engine_width + $engine_channel) / $x_grid) * $x_grid}]
set row_width [expr {4 * $engine_width + 3 * ($engine_step - $engine_width)}]
set spine_least [expr {$engine_gap + $sram_height + 2 * $y_grid}]
set die_width [snap $row_width $x_grid]
while 1 {
  set engine_y [expr {floor(($die_width / $aspect_ratio - $band_north - $engine_height) / $y_grid) * $y_grid}]
  set die_height [expr {$engine_y + $engine_height + $band_north}]
  set fitted_width [snap [expr {$die_height * $aspect_ratio}] $x_grid]
  if {$engine_y >= $spine_least && $fitted_width >= $row_width + 2 * $edge_margin} break
  set die_width [expr {$die_width + $x_grid}]
}
set die_width  [format %.3f $fitted_width]
set die_height [format %.3f $die_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ENGINES
set margin [expr {floor(($die_width - $row_width) / 2 / $x_grid) * $x_grid}]
set engine_x {}
for {set e 0} {$e < 4} {incr e} {
  set x [expr {$margin + $e * $engine_step}]
  lappend engine_x [format %.3f $x]
  set inst [$block findInst [lindex $partitions $e]]
  if {$inst eq "NULL"} {
    error "no engine [lindex $partitions $e]"
  }
  place_macro -macro_name [$inst getName] -location [list $x $engine_y] -orientation R0 -exact
}

# ENGINE CHANNELS
# The rows in the channels between engines are cut away, so that no cell
# and no tap goes there. Left open, the placer filled the middle channel
# with 3,000 cells of the arbiter's logic, and 1,278 nets then had to climb
# into it across 999 tracks.
set channels {}
for {set e 0} {$e < 3} {incr e} {
  lappend channels [list [expr {round(([lindex $engine_x $e] + $engine_width) * $dbu)}] \
    [expr {round([lindex $engine_x [expr {$e + 1}]] * $dbu)}]]
}
set channel_low [expr {round($engine_y * $dbu)}]
set channel_high [expr {round(($engine_y + $engine_height) * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces {}
  set from [$box xMin]
  foreach channel $channels {
    lassign $channel low high
    if {$low >= [$box xMax] || $high <= $from} continue
    lappend pieces [list $from [expr {$from + (($low - $from) / $site_width) * $site_width}]]
    set from [expr {$from + (($high - $from + $site_width - 1) / $site_width) * $site_width}]
  }
  if {[llength $pieces] == 0} continue
  lappend pieces [list $from [$box xMax]]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set sites [expr {($high - $low) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_[incr index] $site $low $y $orient HORIZONTAL $sites $site_width
    }
  }
  incr cut
}
puts "cut $cut rows at the engine channels"

# ABOVE-ROW SRAMS
# Every engine reaches every SRAM through the arbiter, so the eight
# back-to-back pairs are packed about the die's middle with a gap for the
# arbiter between pairs 3 and 4. The farthest pin channel then lies about
# 220 um from the arbiter, where two pairs under each engine put it 350 um
# away. The pins of each pair face out into their own channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp $sram_pattern [$inst getName] -> index]} {
    error "SRAM [$inst getName] does not match $sram_pattern"
  }
  dict set srams $index $inst
}
if {[dict size $srams] != 16} {
  error "expected 16 $sram_master, found [dict size $srams]"
}
set sram_y [format %.3f [expr {$engine_y - $engine_gap - $sram_height}]]
set pair_width [expr {2 * $sram_width}]
set pair_pitch [snap [expr {$pair_width + 2 * $sram_channel}] $x_grid]
set middle [expr {$die_width / 2}]
# The pairs next to the gap are snapped to the grid, and the others keep the
# pitch from them, so that rounding cannot close a channel.
set west_last [expr {round(($middle - $sram_centre_gap / 2 - $pair_width) / $x_grid) * $x_grid}]
set east_first [expr {round(($middle + $sram_centre_gap / 2) / $x_grid) * $x_grid}]
set pair_x {}
for {set pair 0} {$pair < 8} {incr pair} {
  if {$pair < 4} {
    set left [expr {$west_last - (3 - $pair) * $pair_pitch}]
  } else {
    set left [expr {$east_first + ($pair - 4) * $pair_pitch}]
  }
  lappend pair_x [format %.3f $left]
  place_macro -macro_name [[dict get $srams [expr {2 * $pair}]] getName] \
    -location [list $left $sram_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $srams [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$left + $sram_width}] $sram_y] -orientation MY -exact
}
set reach [expr {max($middle - [lindex $pair_x 0], [lindex $pair_x 7] + $pair_width - $middle) + $sram_channel / 2}]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_clock_layer

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

for {set e 0} {$e < 4} {incr e} {
  set low [lindex $engine_x $e]
  set high [expr {$low + $engine_width}]
  set_io_pin_constraint -pin_names [port_names "pix${e}_*"] -region top:$low-$high
  set_io_pin_constraint -pin_names [port_names "wb${e}_*"] -region bottom:$low-$high
}
set_io_pin_constraint -pin_names [port_names $pins_west] -region left:*
set_io_pin_constraint -pin_names [port_names scan_in*] -region left:[expr {$engine_y - $scan_pin_span}]-$engine_y
set_io_pin_constraint -pin_names [port_names scan_out*] -region left:0-$scan_pin_span
set_io_pin_constraint -pin_names [port_names $pins_south_centre] \
  -region bottom:[expr {$middle - $centre_span / 2}]-[expr {$middle + $centre_span / 2}]

# Pins keep clear of the M5 strap pairs at the north and south edges.
# Without this the router left 209 shorts and spacing faults between pins
# and VSS straps.
source $::env(FLOW_DIR)/pins.tcl
set strap_excludes [strap_pin_excludes $die_width $m5_offset $m5_pitch $m5_width $m5_spacing $strap_clearance]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$strap_excludes

# REPORT
set report [open $level_dir/reports/floorplan.rpt w]
puts $report "die_um       $die_width x $die_height"
puts $report "engine_um    [format %.3f $engine_width] x [format %.3f $engine_height]"
puts $report "engine_x_um  $engine_x"
puts $report "engine_y_um  [format %.3f $engine_y]"
puts $report "channel_um   [format %.3f [expr {[lindex $engine_x 1] - [lindex $engine_x 0] - $engine_width}]]"
puts $report "sram_y_um    $sram_y"
puts $report "sram_pair_x_um $pair_x"
puts $report "sram_reach_um [format %.1f $reach]   ;# die middle to the farthest pin channel"
puts $report "north_band_um [format %.3f [expr {$die_height - $engine_y - $engine_height}]]"
close $report

save_stage 1_floorplan
