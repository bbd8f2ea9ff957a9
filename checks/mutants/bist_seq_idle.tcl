source [file join [file dirname [info script]] mutation.tcl]

set variant $::env(SURVIVOR_VARIANT)

elaborate top_bist_ctrl {rtl/dbf_sync2.sv rtl/top_bist_seq.sv rtl/top_bist_ctrl.sv} {}
yosys rename top_bist_ctrl gold
yosys copy gold gate

# CASE COMPARES OF ONE SEQUENCER
# proc gives every register assigned in the case its own compare cells, so
# a compare is found by its line and by the register whose logic it feeds.
set sequencer {gen_engine_seq[1].u_seq}

proc case_compare {register type line} {
  global sequencer
  set cone "t:\$dff w:$sequencer.$register %ci:+\$dff\[Q\] %i %ci*:-\$dff\[Q\]"
  return "w:$sequencer.state %co:+$type\[A\] t:$type %i a:src=*top_bist_seq.sv:$line.* %i $cone %i"
}

set state "\\$sequencer.state"

switch $variant {
  survivor {
    # SEQ_IDLE never matches in the logic of state alone
    force_bit gate [case_compare state {$logic_not} 64] A $state "$state\[1\],1'1"
  }
  bad {
    # SEQ_CLEAR never matches in the logic of state
    force_bit gate [case_compare state {$eq} 65] A $state "1'1,$state\[0\]"
  }
  default {
    error "unknown variant $variant"
  }
}

prove_equivalent
