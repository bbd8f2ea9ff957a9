source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/arrivals.tcl

if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
  set parasitics "spef $::env(ARRIVAL_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

set out [open $::env(ARRIVAL_REPORT) w]
puts $out "level $level"
puts $out "parasitics $parasitics"
write_arrivals $out
close $out
