# LANE ARRAY
# The box of the globally placed lane cells, in um from the core's corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lane_cells 0
foreach inst [$block getInsts] {
  if {![string match "u_sss.g_group*.u_lane.*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$lane_cells == 0} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
  }
  set west [expr {min($west, [$box xMin])}]
  set south [expr {min($south, [$box yMin])}]
  set east [expr {max($east, [$box xMax])}]
  set north [expr {max($north, [$box yMax])}]
  incr lane_cells
}
if {$lane_cells == 0} {
  error "NCS lanes: no lane cell found"
}
set ::ncs_lane_box [lmap value [list [expr {$west - [$core xMin]}] [expr {$south - [$core yMin]}] \
  [expr {$east - [$core xMin]}] [expr {$north - [$core yMin]}]] {expr {$value / double($dbu)}}]
puts "NCS lanes: $lane_cells cells in x [format %.2f [lindex $::ncs_lane_box 0]] to [format %.2f [lindex $::ncs_lane_box 2]] um, y [format %.2f [lindex $::ncs_lane_box 1]] to [format %.2f [lindex $::ncs_lane_box 3]] um of the core"

# GRID AGAIN
# The floorplan's grid is removed and built again with the lane straps.
source $::env(NCS_ROOT)/flow/pdn.tcl
pdngen -ripup
pdngen -reset
source $::env(NCS_ROOT)/flow/pdn.tcl
pdngen
