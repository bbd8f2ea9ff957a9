rtl/macros/fakeram_256x128.v
rtl/sram_1rw_256x128.sv
rtl/top_head_queue.sv
rtl/top_pair_stage.sv
rtl/top_arbiter.sv
rtl/top_above_store.sv
tb/top_unit/tb_top_arbiter.sv
