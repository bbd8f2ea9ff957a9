rtl/macros/fakeram_256x128.v
rtl/sram_1rw_256x128.sv
rtl/top_bist_seq.sv
tb/top_unit/tb_top_bist.sv
