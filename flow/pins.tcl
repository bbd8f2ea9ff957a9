# The grid's M5 straps run to the north and south edges, where the pins
# stand on M5 too. Returns place_pins arguments that keep the pins clear of
# each strap pair across the given width, in microns.
proc strap_pin_excludes {width offset pitch strap_width spacing clearance} {
  set excludes {}
  set span [expr {2 * $strap_width + $spacing}]
  for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
    set low [format %.3f [expr {max(0.0, $x - $clearance)}]]
    set high [format %.3f [expr {min($width, $x + $span + $clearance)}]]
    lappend excludes -exclude top:$low-$high -exclude bottom:$low-$high
  }
  return $excludes
}
