set corners {SS FF}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/finish.tcl

finish_stage [ord::get_db_block] 10_final
