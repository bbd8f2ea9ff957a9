rtl/dbf_sync2.sv
rtl/top_tap.sv
tb/top_unit/tb_top_tap.sv
