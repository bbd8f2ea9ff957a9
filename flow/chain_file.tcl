# The hand-off list of chains: each chain's ports and its cells in shift
# order from the scan input. Every scan flop shifts out of QN, so each one
# inverts the data. A gate entry is the AND with the scan enable that ends
# each chain.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc write_chain_file {path design chains} {
  set out [open $path w]
  puts $out "\{"
  puts $out "  \"design\": [json_string $design],"
  puts $out "  \"chains\": \["
  set chain_index 0
  foreach chain $chains {
    set flops 0
    set latches 0
    set segment_text {}
    foreach segment [dict get $chain segments] {
      if {[dict get $segment kind] eq "partition"} {
        incr flops [dict get $segment length]
        lappend segment_text "        \{\"kind\": \"partition\", \"instance\": [json_string [dict get $segment instance]], \"chain\": [dict get $segment chain], \"flops\": [dict get $segment length]\}"
        continue
      }
      set cell_text {}
      foreach cell [dict get $segment cells] {
        lassign $cell name kind clock
        if {$kind eq "flop"} {
          incr flops
        } elseif {$kind eq "latch"} {
          incr latches
        }
        lappend cell_text "          \[[json_string $name], [json_string $kind], [json_string $clock]\]"
      }
      lappend segment_text "        \{\"kind\": \"cells\", \"cells\": \[\n[join $cell_text ",\n"]\n        \]\}"
    }
    set separator [expr {[incr chain_index] < [llength $chains] ? "," : ""}]
    puts $out "    \{\"name\": [json_string [dict get $chain name]], \"scan_in\": [json_string [dict get $chain scan_in]], \"scan_out\": [json_string [dict get $chain scan_out]], \"flops\": $flops, \"lockup_latches\": $latches,"
    puts $out "     \"segments\": \[\n[join $segment_text ",\n"]\n     \]\}$separator"
  }
  puts $out "  \]"
  puts $out "\}"
  close $out
}

# Chain lengths of a hardened partition, from its own chain file.
proc partition_chain_lengths {path count} {
  set in [open $path]
  set text [read $in]
  close $in
  set lengths {}
  foreach {match flops} [regexp -all -inline {"name": "chain[0-9]+", [^\n]*"flops": ([0-9]+)} $text] {
    lappend lengths $flops
  }
  if {[llength $lengths] != $count} {
    error "$path lists [llength $lengths] chains, expected $count"
  }
  return $lengths
}
