# CLOCKS
# The tester drives clk and hclk alike in shift, so they are timed together
# and the chains pass between them through lockup latches.
set clk_period 10000
set hclk_period 10000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Scan shift at 100 MHz: every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The TAP is held in reset during scan test, so no pattern can start a BIST run.
set_case_analysis 0 [get_ports trst_n]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/dbf_cluster_common.sdc

# HCLK CROSSINGS IN SHIFT
# The register request, the enable and the register select cross from hclk
# to clk into two-flop synchronizers or as data qualified by one, and the
# functional modes drop their hold check as asynchronous. In shift the tester
# drives both clocks alike, so the timer compares hclk's short tree with
# clk's, which runs out to the engines, and reads their latencies apart as a
# hold miss on those crossings. Shift moves data through scan inputs alone:
# scan_en is 1, so a scan flop does not sample D, and a synchronizer's first
# stage is not judged by the cycle it samples. The hold check of these three
# crossings goes; setup stays. The chains cross between the two clocks
# through lockup latches and keep both checks.
set_false_path -hold -from [get_cells {u_ahb_regs.clk_req* u_ahb_regs.ctrl_enable* u_ahb_regs.clk_select*}] -to [get_clocks clk]
