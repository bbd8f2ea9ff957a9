source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/arrivals.tcl

set out [open $::env(ARRIVAL_REPORT) w]
puts $out "level $level"
write_tree $out

# Skew is measured only on the extracted parasitics of the routed layout.
# Without them the report says so and carries no arrival, and the skew
# check fails on it.
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  read_spef $::env(ARRIVAL_SPEF)
  set_propagated_clock [all_clocks]
  puts $out "parasitics spef $::env(ARRIVAL_SPEF)"
  write_arrivals $out
} else {
  puts $out "parasitics none"
}
close $out
