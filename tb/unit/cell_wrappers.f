rtl/dbf_sync2.sv
rtl/dbf_clock_gate.sv
tb/unit/tb_cell_wrappers.sv
