# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(NCS_DEF)

# Supply straps and their pins would hide the cells, so this session drops
# them before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# SPARE CELLS
# The picture session has no highlighting, so each spare group is drawn as an
# obstruction on M8, which no signal uses and whose straps are gone by now.
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
    dict lappend groups $group [$inst getBBox]
  }
}
set margin [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M8]
dict for {group boxes} $groups {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# Microns per pixel. Routed layouts are drawn coarser to keep the file small.
set resolution 0.25
if {[info exists ::env(NCS_RESOLUTION)]} {
  set resolution $::env(NCS_RESOLUTION)
}
save_image -resolution $resolution $::env(NCS_PICTURE)
