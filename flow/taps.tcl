# Row pieces that the tap inserter leaves without a tap, such as the short
# rows of the collar channels, get one tap every distance along them.
proc add_missing_taps {block tap_master distance} {
  set master [[ord::get_db] findMaster $tap_master]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($distance * $dbu)}]
  set tapped {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set y [$box yMin]
    set have 0
    if {[dict exists $tapped $y]} {
      foreach x [dict get $tapped $y] {
        if {$x >= $x_low && $x < $x_high} {
          set have 1
          break
        }
      }
    }
    if {$have} continue
    set site_width [[$row getSite] getWidth]
    for {set x $x_low} {$x + [$master getWidth] <= $x_high} {incr x $step} {
      set inst [odb::dbInst_create $block $master "TAP_ADDED_[incr added]"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIXED
    }
  }
  puts "added $added taps in row pieces without one"
  return $added
}
