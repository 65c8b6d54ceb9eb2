read_db $::env(NCS_ODB)

# LEGALITY
# Every cell and macro on its site, inside the core and clear of the others.
check_placement -verbose

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}

# SUPPLIES
# Every supply pin on its net and each net in one piece.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "place checks: PASS"
