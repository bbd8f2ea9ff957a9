read_db $::env(DEFECT_INPUT)
set block [ord::get_db_block]

# UNPLACED MACRO
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells [$inst getName]
  }
}
set macro [$block findInst [lindex [lsort $macros] 0]]
$macro setPlacementStatus UNPLACED

# UNCONNECTED SUPPLY PIN
set cell [$block findInst [lindex [lsort $cells] 0]]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
    set supply_pin [$cell getName]/[[$iterm getMTerm] getName]
  }
}

# GRID CUT
# The M2 to M3 vias of the power grid go, which leaves the rails apart from
# the straps.
set cuts 0
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M2"} {
      odb::dbSBox_destroy $box
      incr cuts
    }
  }
}

# NET WITHOUT WIRES
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  lappend nets [$net getName]
}
set net [$block findNet [lindex [lsort $nets] 0]]
odb::dbWire_destroy [$net getWire]

write_db $::env(DEFECT_OUTPUT)
set out [open $::env(DEFECT_LIST) w]
puts $out "macro [$macro getName]"
puts $out "supply $supply_pin"
puts $out "net [$net getName]"
puts $out "grid VDD $cuts vias"
close $out
