set platform_dir $::env(PLATFORM_DIR)
set level        $::env(VIEW_LEVEL)
set view_dir     [file normalize $::env(VIEW_DIR)]
set corner       $::env(VIEW_CORNER)
set mode         $::env(VIEW_MODE)
set netlist      [file normalize $::env(VIEW_NETLIST)]
set spef         [file normalize $::env(VIEW_SPEF)]
set partition    [expr {[info exists ::env(VIEW_PARTITION)] ? $::env(VIEW_PARTITION) : ""}]
set report       [file normalize $::env(VIEW_REPORT)]
set out [open $report w]
puts $out "level $level"
puts $out "corner $corner"
puts $out "mode $mode"

# Each message of a reading goes to the report, so that the check can hold
# the view to an empty list. A Tcl error in a reading ends the session. Two
# notices are kept apart: tap cells are physical only and have no timing
# view, and STA-3793 says that case analysis holds some of a partition's
# pins, whose timing view has no conditional arcs. The partition's own
# sign-off times it in each mode.
proc read_view {name command} {
  global out
  tee -variable messages -quiet $command
  set count 0
  foreach line [split $messages \n] {
    if {[regexp {^\[WARNING ORD-2011\] LEF master TAPCELL_\S+ has no liberty cell} $line]
        || [regexp {^\[WARNING STA-3793\]} $line]} {
      puts $out "notice $name $line"
    } elseif {[regexp {^\[(WARNING|ERROR)} $line] || [regexp {^(Warning|Error):} $line]} {
      puts $out "message $name $line"
      incr count
    }
  }
  puts $out "messages $name $count"
}

# PHYSICAL VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(VIEW_MACRO_LEFS)] {
  read_lef $lef
}
if {$partition ne ""} {
  read_view lef [list read_lef $::env(VIEW_LEF)]
}

# TIMING VIEWS
# The kit's macros have a typical view only, which serves every corner.
set upper [string toupper $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${upper}_nldm_*.lib.gz \
                           $lib_dir/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_*.lib]] {
    read_liberty $file
  }
}
foreach lib [split $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
if {$partition ne ""} {
  read_view liberty [list read_liberty $::env(VIEW_LIB)]
}

# NETLIST
read_view netlist [list read_verilog $netlist]
read_view link [list link_design $level]
set block [ord::get_db_block]
puts $out "instances [llength [$block getInsts]]"
puts $out "nets [llength [$block getNets]]"

# PARTITION PINS
# Every signal pin of the abstract must have a port of the same name in the
# timing view, and every instance of the partition a timing cell.
if {$partition ne ""} {
  set master [[ord::get_db] findMaster $partition]
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$mterm getName]
  }
  puts $out "partition_lef_pins [llength $lef_pins]"
  set lib_cells [get_lib_cells -quiet */$partition]
  puts $out "partition_lib_cells [llength $lib_cells]"
  set lib_pins {}
  foreach lib_cell $lib_cells {
    foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
      lappend lib_pins [get_property $lib_pin name]
    }
  }
  set lib_pins [lsort -unique $lib_pins]
  set missing 0
  foreach pin $lef_pins {
    set bus [regsub {\[[0-9]+\]$} $pin {}]
    if {[lsearch -exact $lib_pins $pin] < 0 && [lsearch -exact $lib_pins $bus] < 0} {
      puts $out "pin_without_timing $pin"
      incr missing
    }
  }
  puts $out "partition_pins_without_timing $missing"
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  puts $out "partition_instances [llength $instances]"
  set untimed 0
  foreach instance $instances {
    if {[get_property $instance liberty_cell] eq ""} {
      incr untimed
    }
  }
  puts $out "partition_instances_without_timing $untimed"
}

# PARASITICS
# Unmatched names are the reader's warnings. A driver whose net has no load
# has no wire to annotate, and is counted apart.
read_view spef [list read_spef $spef]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> found]} {
  error "unparsed annotation report"
}
set loaded 0
set loadless 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "NULL"} {
    set net ""
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] == 0 && ($net eq "" || [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr loadless
  } else {
    puts $out "unannotated $name"
    incr loaded
  }
}
if {$found != $loaded + $loadless} {
  error "annotation report lists $found drivers, $loaded + $loadless read"
}
puts $out "unannotated_drivers $loaded"
puts $out "loadless_drivers $loadless"

# CONSTRAINTS
# The constraints are read from the views' own folder, where each mode's
# file finds its common file, as it does from the project's root.
set ::clock_tree_built 1
cd $view_dir
read_view sdc [list read_sdc constraints/${level}_$mode.sdc]
set_propagated_clock [all_clocks]

# TIMING
# The views must give a timed path, not a passing one.
puts $out [format "setup_slack %.1f" [worst_slack -max]]
puts $out [format "hold_slack %.1f" [worst_slack -min]]
if {$partition ne ""} {
  set inputs {}
  set outputs {}
  foreach instance $instances {
    lappend inputs {*}[get_pins [get_full_name $instance]/pix_data*]
    lappend outputs {*}[get_pins [get_full_name $instance]/wb_data*]
  }
  foreach {name pins} [list partition_inputs $inputs partition_outputs $outputs] {
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    puts $out [format "%s_setup_paths %d" $name [llength $ends]]
    foreach end $ends {
      puts $out [format "%s_setup_slack %.1f" $name [get_property $end slack]]
    }
  }
}
report_checks -path_delay max -group_path_count 5 -format end > $report.paths
report_checks -path_delay min -group_path_count 5 -format end >> $report.paths
puts $out "end"
close $out
