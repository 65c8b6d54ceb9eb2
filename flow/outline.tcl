# CORE SIZE
# The core is sized from the synthesized netlist: standard cells, taps and
# macros fill NCS_UTILIZATION percent of a core whose height is NCS_ASPECT
# times its width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_step 25.0
set utilization [expr {$::env(NCS_UTILIZATION) / 100.0}]
set aspect $::env(NCS_ASPECT)

# Taps depend on the outline, so two rounds settle it.
set tap_count 0
foreach round {1 2} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  set rows [expr {int($height / $row_height)}]
  set tap_count [expr {$rows * (int($width / $tap_step) + 2)}]
}
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# A frozen outline wins over the one sized from the netlist.
if {[info exists ::env(NCS_FROZEN_CORE)] && [llength $::env(NCS_FROZEN_CORE)] == 2} {
  lassign $::env(NCS_FROZEN_CORE) width height
}

set margin $::env(NCS_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "NCS outline: cells %.0f um2, macros %.0f um2, about %d taps, core %.2f x %.2f um" \
  $cell_area $macro_area $tap_count $width $height]
