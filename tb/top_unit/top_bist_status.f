rtl/dbf_sync2.sv
rtl/top_tap.sv
rtl/top_bist_seq.sv
rtl/top_bist_ctrl.sv
rtl/dbf_clock_gate.sv
rtl/macros/fakeregfile_64x64.v
rtl/sram_1r1w_64x64.sv
rtl/macros/fakeram_256x128.v
rtl/sram_1rw_256x128.sv
tb/top_unit/tb_top_bist_status.sv
