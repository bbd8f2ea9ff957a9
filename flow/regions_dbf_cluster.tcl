set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM BAND
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend srams [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set srams [lsort -real -index 0 $srams]
set gap_left [expr {[lindex $srams 7 2] + $sram_channel}]
set gap_right [expr {[lindex $srams 8 0] - $sram_channel}]
set band_low [lindex $srams 0 1]
set band_high [lindex $srams 0 3]

set report [open $level_dir/reports/regions.rpt w]

# ARBITER REGISTERS
# Every engine's write head, addresses, grants and response buffer reach all
# sixteen SRAMs, so these registers are held between pairs 3 and 4, clear of
# their pin channels. Left free, wire length draws each engine's registers
# towards that engine, because a net does not grow while its driver moves
# inside the span of its loads. The placer keeps every cell that is not a
# member out of a region, so with the registers alone there the arbiter's
# input logic (the read data's AND-OR trees and the write heads' multiplexers)
# and its repair buffers filled the SRAM pin channels on both sides of it,
# and global routing overflowed there on 98 edges, mostly on M6 over the
# write-data pins. The logic cells whose every load lies in the region, up to
# arbiter_cone_levels levels ahead of its registers, therefore join it, and
# the region is released once placement has made them legal
# (released_regions), so that the clock tree and repair may put buffers in
# its free room instead of around it. The legalization of the clock tree and
# of the ECO still moves a few registers by a site or two after the release,
# so the region keeps arbiter_inset clear of the pin channels.
# The registers of the grant loops (round-robin pointers, read requests,
# read sequences, reservations, write flags and the response pointers) join
# them in a second box just above the SRAM band, because left free they
# spread up the channel between engines 1 and 2. So do the halfway status
# stages of the engines east of the arbiter: the register block and the
# picture barrier lie at the west end, and the status and enable of engine 3
# would otherwise cross 620 um in one cycle.
set arbiter_loops {^u_above_store\.u_arbiter\.(pointer|read_request|reserved|seq_(active|block|macro)|write_taken|flag_(kept|taken)|rsp_(rd_select|count))}
set far_status {^gen_status\\?\[[23]\\?\]\.u_status_spine\.}
set loop_top [expr {$band_high + 16.0}]
set arbiter_left [expr {$gap_left + $arbiter_inset}]
set arbiter_right [expr {$gap_right - $arbiter_inset}]
set members [make_region arbiter [list [list $arbiter_left $band_low $arbiter_right $band_high] \
  [list $arbiter_left $band_high $arbiter_right $loop_top]] "$arbiter_registers|$arbiter_loops|$far_status"]
puts $report [format "arbiter %d registers in %.2f %.2f %.2f %.2f and up to %.2f" \
  $members $arbiter_left $band_low $arbiter_right $band_high $loop_top]
set cones [add_input_cones arbiter $arbiter_cone_levels]
puts $report [format "arbiter %d logic cells of the registers' input cones" $cones]

# ENGINE STAGES
# An engine's spine stages belong 50 to 150 um from its south pins, where
# the port budgets assume them. Left free, the spine slices drift towards the
# arbiter, and engine 0's response stage ended 380 um of wire from its late
# ar_rsp_ready pin.
# Each engine's spine slices and status stage are held in a box under the
# engine, moved towards the arbiter by its spine_shift, and its writeback queue
# in a box over the wb<e>_ pins of the die. Both boxes leave channels to the
# engine, the SRAM band and the die edge for port and repair buffers.
set spine_width 70.0
set spine_depth 20.0
# The outer engines' slices sit further in, so that the arbiter's responses
# to them, 300 um away, are split more evenly across the two cycles.
set spine_shift {90.0 30.0 30.0 90.0}
set engine_clearance 4.0
set wb_depth 20.0
set wb_clearance 6.0
set arbiter_centre [expr {($gap_left + $gap_right) / 2.0}]

for {set e 0} {$e < [llength $partitions]} {incr e} {
  set engine [$block findInst [lindex $partitions $e]]
  set engine_south [expr {[[$engine getBBox] yMin] / double($dbu)}]

  set pins {}
  foreach iterm [$engine getITerms] {
    if {[string match ar_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set pins [lsort -real $pins]
  set centre [expr {([lindex $pins 0] + [lindex $pins end]) / 2.0}]
  set shift [lindex $spine_shift $e]
  set centre [expr {$centre < $arbiter_centre ? $centre + $shift : $centre - $shift}]
  set spine_box [list [expr {$centre - $spine_width / 2.0}] [expr {$engine_south - $engine_clearance - $spine_depth}] \
    [expr {$centre + $spine_width / 2.0}] [expr {$engine_south - $engine_clearance}]]
  set spine_pattern [format {^(gen_spine\\?\[%d\\?\]\.|gen_status\\?\[%d\\?\]\.u_status_stage\.)} $e $e]
  set members [make_region spine$e [list $spine_box] $spine_pattern]
  puts $report [format "spine%d %d registers in %.2f %.2f %.2f %.2f" $e $members {*}$spine_box]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match wb${e}_* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set pins [lsort -real $pins]
  set wb_box [list [lindex $pins 0] $wb_clearance [lindex $pins end] [expr {$wb_clearance + $wb_depth}]]
  set members [make_region writeback$e [list $wb_box] "^u_wb_skid$e\\."]
  puts $report [format "writeback%d %d registers in %.2f %.2f %.2f %.2f" $e $members {*}$wb_box]
}

close $report
