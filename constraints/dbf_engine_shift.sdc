# CLOCKS
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# Scan shift at 100 MHz: every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/dbf_engine_common.sdc
