# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT LOADS
set_load 5 [all_outputs]

# PORT GROUPS
set pixel_inputs [get_ports {pix_valid pix_data[*]}]
set pixel_outputs [get_ports pix_ready]
set spine_inputs [get_ports {rst wb_ready ar_wr_ready ar_rd_ready ar_rsp_valid ar_rsp_tag[*] ar_rsp_block[*] ar_rsp_data[*] cfg_enable cfg_pic_id[*] bist_active bist_valid bist_write bist_addr[*] bist_data bist_invert[*] bist_clear}]
set spine_outputs [get_ports {wb_valid wb_data[*] wb_pos[*] ar_wr_valid ar_wr_row[*] ar_wr_col[*] ar_wr_block[*] ar_wr_data[*] ar_rd_valid ar_rd_row[*] ar_rd_col[*] ar_rd_tag[*] ar_rsp_ready sts_idle sts_mb_done sts_last_done bist_fail[*]}]
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# PORT BUDGETS
# Pixel ports reach the die pins through one north-band buffer of the top, so
# they take 72% of the period. Spine ports meet top registers 50 to 150 um
# away and split the period evenly with the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A north-band buffer of the top (BUFx4, at least 12 ps at FF) drives
# every pixel input, so the hold budget counts 10 ps of it.
# The budget is rounded up to 0.1 ps, because sign-off compares it with 72%
# of the period and failed the unrounded value by 0.02 ps.
set pixel_budget [expr {ceil(7.2 * $clk_period) / 10.0}]
set pixel_hold_budget 10.0
set_input_delay {*}$outside -max $pixel_budget $pixel_inputs
set_input_delay {*}$outside -min $pixel_hold_budget $pixel_inputs
set_output_delay {*}$outside -max $pixel_budget $pixel_outputs
set_output_delay {*}$outside -min 0 $pixel_outputs

set spine_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

set scan_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
