# Areas of the linked netlist, in um2. The scan delta is the growth from
# swapping every plain flop that the map names for its scan twin.
proc design_areas {block flop_map exclude} {
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  set delta 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    set scan_master [scan_twin [$master getName] $flop_map]
    if {$scan_master eq "" || [excluded [$inst getName] $exclude]} continue
    set twin [$db findMaster $scan_master]
    set delta [expr {$delta + [$twin getWidth] * double([$twin getHeight]) / ($dbu * $dbu) - $area}]
  }
  return [dict create cells $cells macros $macros scan_delta $delta]
}

proc scan_twin {master_name flop_map} {
  foreach {plain scan} $flop_map {
    if {[regsub "^${plain}_" $master_name "${scan}_" twin]} {
      return $twin
    }
  }
  return ""
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Taps stand at each row end and about every distance along the row.
proc tap_area_estimate {tap_master rows width distance} {
  set master [[ord::get_db] findMaster $tap_master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set per_row [expr {2 + $width / $distance}]
  return [expr {$rows * $per_row * $area}]
}
