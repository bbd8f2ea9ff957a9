# CLOCKS
set clk_period 680.3
set hclk_period 2000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Memory BIST, started and read through the TAP: scan off, trst_n free.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Each engine ends its chains in an AND with scan_en, so its scan outputs
# read 0 while scan_en is 0. Its timing view has no conditional arcs, so the
# constant is stated at the engine's pins.
set_case_analysis 0 [get_pins u_engine*/scan_out*]
# The select of the above-row SRAMs' BIST muxes stays high for the whole run,
# so its register's QN output reads 0. Each engine's bist_active is high only
# while that engine's macros are under test. It is held high here because this
# mode times the BIST side of the macro muxes, and func times the functional
# side at the same clock.
set_case_analysis 0 [get_pins {u_bist_ctrl.store_active*/QN}]
set_case_analysis 1 [get_pins u_engine*/bist_active]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/dbf_cluster_common.sdc

# HCLK CROSSINGS
# hclk is asynchronous to clk. Register requests, acknowledges and
# the enable cross through two-flop synchronizers, and register data is held
# under the handshake, so each path is bounded to one clk period and its hold
# check is dropped.
set_max_delay 680.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the read data back to the bus, bounded alike.
set_max_delay 680.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
