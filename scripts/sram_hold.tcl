# HOLD AT THE SRAM DATA INPUTS
# Hold slack at FF of every capture SRAM data input, on the final DEF with the
# SPEF given, so that two extractions of one layout can be set side by side.
proc fail {message} {
  puts "sram_hold: $message"
  exit 2
}

foreach name {PLATFORM_DIR HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
foreach file [list $::env(HOLD_DEF) $::env(HOLD_SPEF) $::env(HOLD_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# FAST CORNER
set macros {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    # The kit has two releases of some libraries. The first is the sign-off's.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_2*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HOLD_DEF)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# DATA INPUTS
set pins [get_pins -quiet u_capture.g_ring*.u_ring.u_ram/wd_in*]
if {[llength $pins] == 0} {
  fail "no capture SRAM data input"
}
set slacks {}
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no hold slack at [get_full_name $pin]"
  }
  lappend slacks [list $slack [get_full_name $pin]]
}
set report [open $::env(HOLD_REPORT) w]
foreach entry [lsort -real -index 0 $slacks] {
  puts $report [format "%.2f %s" {*}$entry]
}
close $report
puts "sram_hold: [llength $slacks] pins in $::env(HOLD_REPORT)"
