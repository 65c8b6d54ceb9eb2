# LIBRARIES OF ONE CORNER
# The SRAMs have a typical view only, which stands in at every corner.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    # The RVT simple cells have a second, later issue at FF. The first is the
    # one that the flow and the sign-off read.
    read_liberty [lindex [lsort [glob $libraries/asap7sc7p5t_${group}_${flavor}_$::env(VIEWS_CORNER)_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(VIEWS_MACROS) {
  read_liberty $libraries/$macro.lib
}
