tb/dbf_cluster_tb.sv
