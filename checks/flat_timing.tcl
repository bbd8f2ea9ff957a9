set platform_dir $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
source [file dirname [info script]]/arrivals.tcl

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz \
                           $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier dbf_cluster
read_sdc $::env(SDC_FILE)
# The engine's register files carry the engine's own 10% derate, which the
# top's constraints do not state.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set engines [lsort [get_cells u_engine*]]
if {[llength $engines] != 4} {
  error "expected four engine instances, found [llength $engines]"
}
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)
}
set_propagated_clock [all_clocks]

# REPORT
set out [open $::env(FLAT_REPORT) w]
puts $out "level dbf_cluster flat"
puts $out "parasitics spef $::env(FLAT_TOP_SPEF), $::env(FLAT_ENGINE_SPEF) in [llength $engines] engines"
write_arrivals $out
foreach engine $engines {
  write_arrivals $out [get_full_name $engine]
}
puts $out [format "setup_wns %s %.1f" $corner [worst_slack -max]]
puts $out [format "setup_tns %s %.1f" $corner [total_negative_slack -max]]
puts $out [format "hold_wns %s %.1f" $corner [worst_slack -min]]
puts $out [format "hold_tns %s %.1f" $corner [total_negative_slack -min]]
close $out
report_parasitic_annotation -report_unannotated > $::env(FLAT_REPORT).annotation
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 5 -format end > $::env(FLAT_REPORT).hold
