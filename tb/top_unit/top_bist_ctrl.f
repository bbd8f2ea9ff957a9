rtl/macros/fakeram_256x128.v
rtl/macros/fakeregfile_64x64.v
rtl/dbf_sync2.sv
rtl/sram_1rw_256x128.sv
rtl/dbf_clock_gate.sv
rtl/sram_1r1w_64x64.sv
rtl/top_bist_seq.sv
rtl/top_bist_ctrl.sv
tb/top_unit/tb_top_bist_ctrl.sv
