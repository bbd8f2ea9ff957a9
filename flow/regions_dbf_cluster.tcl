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

# ARBITER DATA REGISTERS
# Every engine's write head, addresses, grants and response buffer reach all
# sixteen SRAMs, so these registers are held between pairs 3 and 4, clear of
# their pin channels. Left free, wire length draws each engine's registers
# towards that engine, because a net does not grow while its driver moves
# inside the span of its loads. The region holds registers alone: the placer
# keeps every other cell out of it and repair buffers join no group, so logic
# between two members would be buffered the long way round.
set region [odb::dbRegion_create $block arbiter]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($gap_left * $dbu)}] [expr {round($band_low * $dbu)}] \
  [expr {round($gap_right * $dbu)}] [expr {round($band_high * $dbu)}]
set group [odb::dbGroup_create $region arbiter]
set members 0
foreach inst [$block getInsts] {
  if {[regexp $arbiter_registers [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no register matches $arbiter_registers"
}

set report [open $level_dir/reports/regions.rpt w]
puts $report [format "arbiter %d registers in %.2f %.2f %.2f %.2f" $members $gap_left $band_low $gap_right $band_high]
close $report
