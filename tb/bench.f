tb/dbf_cluster_tb.sv
tb/bypass_check.sv
