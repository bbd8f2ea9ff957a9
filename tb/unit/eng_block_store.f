rtl/macros/fakeregfile_64x64.v
rtl/dbf_clock_gate.sv
rtl/sram_1r1w_64x64.sv
rtl/eng_block_store.sv
tb/unit/tb_eng_block_store.sv
