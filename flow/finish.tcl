set fill_masters {}
foreach vt {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}

# Fill, save the stage and the netlist, then time the extracted wires. The
# layout is saved before extraction, which drops the router's patches.
proc finish_stage {block stage} {
  global fill_masters level_dir
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  save_stage $stage
  write_verilog -remove_cells $fill_masters $level_dir/final.v

  time_extracted_wires $level_dir/$stage.spef
  set report $level_dir/reports/${stage}_timing.rpt
  report_stage_timing $report
  report_hold_buffers $block $report
}
