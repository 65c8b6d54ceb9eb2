# HOLD REPAIR ON EXTRACTED WIRES
# Global-route estimates make the gated clock branches and the long wires into
# the SRAM pins slower than extraction does. Repair before detailed routing
# therefore met hold at FF on paths into the SRAMs that sign-off read up to
# 25 ps worse (r13). Hold is repaired again on the routed wires, extracted as
# the sign-off extracts them and read for each corner, and only the nets of
# new, resized or moved cells are routed again.
source $::env(NCS_ROOT)/flow/extract.tcl
ncs_extract $::env(RESULTS_DIR)/5_2_route_hold.spef

set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set tool_args [expr {[info exists ::env(NCS_HOLD_TOOL_ARGS)] ? $::env(NCS_HOLD_TOOL_ARGS) : ""}]
repair_timing -hold -hold_margin $::env(NCS_ROUTED_HOLD_MARGIN) -verbose {*}$tool_args

# Cells that kept their master and place stay there, so their wires stay sound.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
puts "NCS routed hold: [llength $changed] cells new, resized or moved"
