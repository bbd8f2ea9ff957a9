rtl/macros/fakeram_256x128.v
rtl/top_arbiter.sv
tb/top_unit/tb_top_arbiter.sv
