# CLOCKS
set clk_period 680.3
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# At-speed capture: test bypasses on, scan flops take their functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/dbf_engine_common.sdc
