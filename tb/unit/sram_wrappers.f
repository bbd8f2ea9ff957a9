rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeram_256x128.v
rtl/dbf_clock_gate.sv
rtl/sram_1r1w_64x64.sv
rtl/sram_1rw_256x128.sv
tb/unit/tb_sram_wrappers.sv
