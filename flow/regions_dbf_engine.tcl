set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $level_dir/reports/regions.rpt w]

# PIXEL INPUT REGISTERS
# The registers that take the pixel inputs are held in a band under the
# north pins. Left free, the placer drew some of them 90 um south towards
# the input queue, and the wire from the pin then cost 60 ps at SS on a path
# that also carries the registers' early clock.
set xs {}
foreach bterm [$block getBTerms] {
  if {[string match $pixel_pin_pattern [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set xs [lsort -real $xs]
set top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band [list [expr {[lindex $xs 0] - $pixel_band_margin}] [expr {$top - $pixel_band_depth}] \
  [expr {[lindex $xs end] + $pixel_band_margin}] $top]
set members [make_region pixel_inputs [list $band] $pixel_registers]
puts $report [format "pixel_inputs %d registers in %.2f %.2f %.2f %.2f" $members {*}$band]

close $report
