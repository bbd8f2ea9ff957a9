rtl/dbf_pkg.sv
rtl/dbf_filter_unit.sv
tb/unit/tb_dbf_filter_unit.sv
