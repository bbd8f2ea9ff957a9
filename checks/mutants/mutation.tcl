# ELABORATION
# The steps of the mutation flow, so that cell types and widths are those
# its report names.
proc elaborate {top files parameters} {
  yosys read_slang {*}$files --top $top {*}$parameters
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_expr -mux_undef -mux_bool
  yosys opt_clean
  yosys opt_reduce -fine
  yosys wreduce
  yosys opt_clean
}

# FORCED INPUT BIT
# The selection must give exactly one cell, and its port must carry the
# expected signal before it is replaced, so that a change in the RTL or in
# the elaboration stops the check instead of forcing some other bit.
proc force_bit {module selection port expected forced} {
  set listing $::env(SURVIVOR_DIR)/forced_cell.txt
  yosys cd $module
  yosys tee -q -o $listing select -list {*}$selection
  set file [open $listing]
  set cells [split [string trim [read $file]] "\n"]
  close $file
  if {[llength $cells] != 1 || [lindex $cells 0] eq ""} {
    error "expected one cell for the forced bit, found [llength $cells]: $cells"
  }
  set cell [lindex [split [lindex $cells 0] /] end]
  yosys connect -assert -port $cell $port $expected
  yosys connect -port $cell $port $forced
  yosys log "forced $module/$cell port $port: $expected becomes $forced"
  yosys cd
}

# EQUIVALENCE
# Registers are matched by name and proved by induction, so a pass holds
# from every state in which both copies agree, reset or not. An internal
# register that differs fails the check even where no output shows it.
proc prove_equivalent {} {
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple -seq 2
  yosys equiv_induct -seq 2
  yosys equiv_status -assert
}
