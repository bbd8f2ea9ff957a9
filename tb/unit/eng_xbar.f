rtl/eng_read_xbar.sv
rtl/eng_write_xbar.sv
tb/unit/tb_eng_xbar.sv
