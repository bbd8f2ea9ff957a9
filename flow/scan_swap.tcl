source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/area.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set inverter [$db findMaster $scan_inverter]

# FLOP SWAP
# A flop with a Q output gets its twin's QN behind an inverter, so that the
# logic keeps its polarity. Flops with a QN output map pin for pin.
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$inst getName]
  set twin_name [scan_twin [$master getName] $scan_flop_map]
  if {$twin_name eq "" || [excluded $name $scan_exclude]} {
    dict incr kept [$master getName]
    continue
  }
  set twin [$db findMaster $twin_name]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set has_q [expr {[$master findMTerm QN] eq "NULL"}]
  set out_net [[$inst findITerm [expr {$has_q ? "Q" : "QN"}]] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  if {$has_q} {
    set inverted_net [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $inverted_net
    set buffer [odb::dbInst_create $block $inverter "${name}_scan_inv"]
    [$buffer findITerm A] connect $inverted_net
    if {$out_net ne "NULL"} {
      [$buffer findITerm Y] connect $out_net
    }
    incr inverted
  } elseif {$out_net ne "NULL"} {
    [$flop findITerm QN] connect $out_net
  }
  incr swapped
}
global_connect

set report [open $level_dir/reports/scan_swap.rpt w]
puts $report "swapped  $swapped"
puts $report "inverted $inverted"
dict for {master count} $kept {
  puts $report "kept     $master $count"
}
close $report
puts "scan swap: $swapped flops, $inverted behind an inverter"

save_stage 3_scan_swap
