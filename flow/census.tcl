set database $::env(STAGE_INPUT)
set report_file $::env(CENSUS_REPORT)
if {![file readable $database]} {
  error "FAIL unreadable: no database at $database"
}
if {[catch {read_db $database} message]} {
  error "FAIL unreadable: $database, $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "FAIL unreadable: $database holds no block"
}

# SOURCES
# First match wins, on the instance name and its master. The names are
# those that the stages, the router's repair and the clock tree builder give.
# The tie repair names each new tie cell after its load with a number added.
# Synthesized cells keep the netlist's names: _123_, and registers or clock
# gates whose names hold a hierarchy dot or a $ suffix.
set sources {
  engines            {^u_engine[0-9]+$}                        {^dbf_engine$}
  macros             {\.u_macro$}                              {^fake(ram|regfile)_}
  well_taps          {^TAP_(TAPCELL_ROW|ADDED)_}               {^TAPCELL_}
  row_end_caps       {^PHY_EDGE_ROW_}                          {^TAPCELL_}
  decap              {^FILLER_}                                {^DECAPx}
  fill               {^FILLER_}                                {^FILLER}
  clock_trunk        {^clock_(trunk_[a-z_]+|leaf_[0-9]+|column_[0-9]+)$} {^BUF}
  clock_delays       {_clock_delay_[0-9]+$}                    {^BUF}
  clock_tree         {^clkbuf_}                                {^(BUF|INV|CKINV)}
  clock_gate_copies  {^clockgate\$_[0-9]+_clone_[0-9]+$}       {^ICG}
  macro_clock_taps   {^macro_clock_(buffer|tap)_[0-9]+$}       {^BUF}
  port_clock_buffers {^port_clock_buffer_[0-9]+$}              {^BUF}
  scan_lockups       {^scan_lockup_[0-9]+$}                    {^DLL}
  scan_end_gates     {^scan_end_gate_[0-9]+$}                  {^AND2}
  scan_inverters     {_scan_inv$}                              {^INV}
  port_buffers       {^(input|output)[0-9]+$|^port_buffer_}    {^BUF}
  hold_buffers       {^hold[0-9]+$}                            {^(BUF|INV|CKINV|HB)}
  repair_buffers     {^(rebuffer|split|wire|max_cap|load_slew|max_length|fanout)[0-9]+$} {^(BUF|INV|CKINV|HB)}
  repair_logic       {^(remap|clone)[0-9]+$}                   {_ASAP7_}
  tie_cells          {_[0-9]+$}                                {^TIE(HI|LO)}
  synthesized        {^_[0-9]+_$|\.|\$}                        {_ASAP7_}
}
set repeater_sources {port_buffers hold_buffers repair_buffers}

set counts [dict create]
foreach {source name_pattern master_pattern} $sources {
  dict set counts $source 0
}
set others [dict create]
set repeaters {}
set total 0
foreach inst [$block getInsts] {
  incr total
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set found ""
  foreach {source name_pattern master_pattern} $sources {
    if {[regexp $name_pattern $name] && [regexp $master_pattern $master]} {
      set found $source
      break
    }
  }
  if {$found eq ""} {
    dict incr others "[regsub -all {[0-9]+} $name N] $master"
    continue
  }
  dict incr counts $found
  if {$found in $repeater_sources} {
    lappend repeaters [list $inst $found]
    set repeater($name) 1
  }
}

# NET CLASSES
# A repeater takes the class of the whole tree of repeaters that it sits
# in, judged by the tree's driver, its last loads and its root net's name.
# The netlist's combinational cells carry no hierarchy in their names, so a
# tree that runs between two of them counts as unnamed logic.
set classes {
  clock          {^(clk|hclk|tck)$|/(CLK|clk)$}
  scan_enable    {^scan_en$|/scan_en$}
  test_mode      {^test_mode$|/test_mode$}
  reset          {^(rst_n|rst|hresetn|trst_n)$|/rst$|^u_reset\.|/RESETN$}
  bist           {bist}
  above_row      {^u_above_store\.|^gen_spine|^u_above\.|(^|/)ar_}
  pixel          {^pix|/pix_|^u_input\.}
  writeback      {^wb|/wb_|^u_wb_skid|^u_output\.}
  register_port  {^h[a-z]+(\[|$)|^u_(ahb|clk)_regs\.|^gen_status|(^|/)(cfg|sts)_}
  tap            {^u_tap\.|^(tms|tdi|tdo)$}
  scan_chain     {^scan_(in|out)|/scan_(in|out)|^scan_(lockup|end_gate)_}
  block_store    {^u_store\.|^u_bank_ports\.}
  filter         {^g_unit|^u_(read|write)_xbar\.}
  control        {^u_scoreboard\.|^u_picture_barrier\.}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net above the first repeater of the tree.
proc root_net {net} {
  global repeater
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![info exists repeater([[$driver getInst] getName])]} {
      return $net
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return $net
    }
    set net $input
  }
}

# The root net's name and driver, then the last loads past every repeater,
# as inst/pin or port names.
proc tree_ends {root} {
  global repeater
  set sources [list [$root getName]]
  set driver [driver_of $root]
  if {$driver ne ""} {
    lappend sources "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  set loads {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend [expr {[$bterm getIoType] eq "INPUT" ? "sources" : "loads"}] [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists repeater([$inst getName])]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $sources $loads]
}

# The driver's side decides before the loads. A scan input names the
# chain's next flop, which says nothing of the net's function, so a tree
# counts as scan chain by it only where every load is one.
proc net_class {ends} {
  global classes
  lassign $ends sources loads
  set functional [lsearch -all -inline -not -glob $loads */SI]
  foreach side [list $sources $functional] {
    foreach {class pattern} $classes {
      foreach end $side {
        if {[regexp $pattern $end]} {
          return $class
        }
      }
    }
  }
  if {[llength $loads] > 0 && [llength $functional] == 0} {
    return scan_chain
  }
  return unnamed_logic
}

set class_counts [dict create]
foreach {class pattern} [concat $classes {unnamed_logic {} unconnected {}}] {
  foreach source $repeater_sources {
    dict set class_counts $class $source 0
  }
}
foreach entry $repeaters {
  lassign $entry inst source
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} {
    set class unconnected
  } else {
    set root [root_net $output]
    set root_name [$root getName]
    if {![info exists tree_class($root_name)]} {
      set tree_class($root_name) [net_class [tree_ends $root]]
    }
    set class $tree_class($root_name)
  }
  dict set class_counts $class $source [expr {[dict get $class_counts $class $source] + 1}]
}

# REPORT
set out [open $report_file w]
puts $out "level $::env(LEVEL)"
puts $out "stage [file rootname [file tail $database]]"
puts $out "database $database"
puts $out ""
puts $out [format "%-22s %10s" source instances]
set sum 0
foreach {source name_pattern master_pattern} $sources {
  puts $out [format "%-22s %10d" $source [dict get $counts $source]]
  incr sum [dict get $counts $source]
}
set other_count 0
foreach key [dict keys $others] {
  incr other_count [dict get $others $key]
}
puts $out [format "%-22s %10d" other $other_count]
incr sum $other_count
puts $out [format "%-22s %10d" sum $sum]
puts $out [format "%-22s %10d" database $total]
set without_fill [expr {$total - [dict get $counts fill] - [dict get $counts decap]}]
puts $out [format "%-22s %10d" "without fill, decap" $without_fill]

puts $out ""
puts $out [format "%-22s %10s %10s %10s %10s" "repeater net class" port hold repair total]
set repeater_sum 0
foreach class [dict keys $class_counts] {
  set row [dict get $class_counts $class]
  set line_total [expr {[dict get $row port_buffers] + [dict get $row hold_buffers] + [dict get $row repair_buffers]}]
  puts $out [format "%-22s %10d %10d %10d %10d" $class [dict get $row port_buffers] [dict get $row hold_buffers] \
    [dict get $row repair_buffers] $line_total]
  incr repeater_sum $line_total
}
puts $out [format "%-22s %10s %10s %10s %10d" total "" "" "" $repeater_sum]

if {$other_count > 0} {
  puts $out ""
  puts $out "other, by name with digits as N, and master"
  foreach key [lsort [dict keys $others]] {
    puts $out [format "%10d %s" [dict get $others $key] $key]
  }
}
close $out

set repeater_count 0
foreach source $repeater_sources {
  incr repeater_count [dict get $counts $source]
}
if {$sum != $total} {
  error "FAIL census: rows sum to $sum of $total instances"
}
if {$repeater_sum != $repeater_count} {
  error "FAIL census: net classes hold $repeater_sum of $repeater_count repeaters"
}
puts "census of $::env(LEVEL): $total instances, $other_count other"
