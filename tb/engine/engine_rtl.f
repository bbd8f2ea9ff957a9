rtl/dbf_pkg.sv
rtl/eng_fifo.sv
rtl/eng_input.sv
rtl/eng_above_client.sv
rtl/eng_scoreboard.sv
rtl/eng_output.sv
rtl/eng_bank_ports.sv
rtl/eng_read_xbar.sv
rtl/eng_write_xbar.sv
rtl/dbf_filter_unit.sv
rtl/sram_1r1w_64x64.sv
rtl/macros/fakeregfile_64x64.v
rtl/eng_block_store.sv
rtl/dbf_engine.sv
