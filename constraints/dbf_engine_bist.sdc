# CLOCKS
set clk_period 680.3
create_clock -name clk -period $clk_period [get_ports clk]

# MODE
# Memory BIST: scan off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# bist_active is high only while this engine's macros are under test. It is
# held high here because this mode times the BIST side of the macro muxes, and
# func times the functional side at the same clock. The register's QN output
# reads 0.
set_case_analysis 1 [get_ports bist_active]
set_case_analysis 0 [get_pins {bist_active_q*/QN}]

# PORT DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source constraints/dbf_engine_common.sdc
