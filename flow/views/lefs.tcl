# TECHNOLOGY, CELLS AND SRAMS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $::env(VIEWS_MACROS) {
  read_lef $platform/lef/$macro.lef
}
