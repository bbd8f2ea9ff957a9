rtl/top_reg_slice.sv
rtl/top_head_queue.sv
tb/top_unit/tb_top_stages.sv
