# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M5 and M6 straps repeat every 5.4 um, and a second
# set halfway between them covers the lane array, whose full-load current is
# the highest. Even there a VDD and VSS pair takes 0.31 um in 2.7 um of M5,
# which leaves the tracks of the broadcast free. M8 and M9 carry power only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# LANE ARRAY STRAPS
# The lanes are placed by the placer, so the floorplan's grid has none of these.
# After global placement flow/lane_straps.tcl sets ncs_lane_box to the box of
# the placed lane cells, in um from the core's corner, and builds the grid again.
# The set reaches the first strap position at or beyond each side of the box.
if {[info exists ::ncs_lane_box]} {
  lassign $::ncs_lane_box lane_west lane_south lane_east lane_north
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set last_m5 [expr {int(floor(([$core dx] / double($dbu) - 3.4) / 5.4))}]
  set last_m6 [expr {int(floor(([$core dy] / double($dbu) - 3.9) / 5.4))}]
  set first_m5 [expr {max(0, int(floor(($lane_west - 3.0) / 5.4)))}]
  set end_m5 [expr {min($last_m5, int(ceil(($lane_east - 3.0) / 5.4)))}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {3.0 + $first_m5 * 5.4}] -number_of_straps [expr {$end_m5 - $first_m5 + 1}]
  set first_m6 [expr {max(0, int(floor(($lane_south - 3.213) / 5.4)))}]
  set end_m6 [expr {min($last_m6, int(ceil(($lane_north - 3.213) / 5.4)))}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {3.213 + $first_m6 * 5.4}] -number_of_straps [expr {$end_m6 - $first_m6 + 1}]
}

# The vias between M6 and M7 and between M8 and M9 take wider cut pitches than
# the defaults, whose cuts break the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# Every SRAM gets M5 straps at 2.16 um over its M4 supply pins, so that even
# the 8.36 um wide SSS metric SRAM has four pairs. The straps span the supply
# pins only, which keeps the last one of a mirrored SRAM from ending half on a
# pin. The grid's halo is a little narrower than the 2 um row cut, so that the
# core straps still reach the rail of the row next to each SRAM.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {1.9 1.9 1.9 1.9} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
