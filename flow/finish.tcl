# Fill, save the stage and the netlist, then time the extracted wires. The
# layout is saved before extraction, which drops the router's patches.
proc finish_stage {block stage} {
  global fill_masters level_dir platform_dir
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  save_stage $stage
  write_verilog -remove_cells $fill_masters $level_dir/final.v

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set report $level_dir/reports/${stage}_timing.rpt
  report_stage_timing $report
  report_hold_buffers $block $report
}
