source [file join [file dirname [info script]] mutation.tcl]

set variant $::env(SURVIVOR_VARIANT)

# The write-back skid queue of the cluster
elaborate top_head_queue {rtl/top_head_queue.sv} {-G WIDTH=282 -G COPY_BITS=16 -G LOAD_FREE=1}
yosys rename top_head_queue gold
yosys copy gold gate

# HEAD MUX OF OUT_DATA[2]
# wreduce trims the mux of each output bit to the bits below it, so the mux
# of out_data[2] is three bits wide and its two low outputs are unread.
set head_mux {w:out_data %ci:+$mux[Y] t:$mux %i r:WIDTH=3 %i}

switch $variant {
  survivor {
    force_bit gate $head_mux A {\entry[2:0]} {\entry[2],1'1,\entry[0]}
  }
  bad {
    force_bit gate $head_mux A {\entry[2:0]} {1'1,\entry[1:0]}
  }
  default {
    error "unknown variant $variant"
  }
}

prove_equivalent
