rtl/dbf_pkg.sv
rtl/dbf_sync2.sv
rtl/top_ahb_regs.sv
rtl/top_clk_regs.sv
tb/top_unit/tb_top_ahb.sv
