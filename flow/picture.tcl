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
# Microns per pixel. Routed layouts are drawn coarser to keep the file small.
set resolution 0.25
if {[info exists ::env(NCS_RESOLUTION)]} {
  set resolution $::env(NCS_RESOLUTION)
}
save_image -resolution $resolution $::env(NCS_PICTURE)
