source constraints/dbf_engine_func.sdc

# A load on a port that the engine does not have.
set_load 5 [get_ports pix_parity]
