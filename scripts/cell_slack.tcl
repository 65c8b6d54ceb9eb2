# SLACK OF CHOSEN CELLS
# Worst slack at the output pins of every cell whose master matches a pattern,
# at one corner, on the final DEF with a SPEF: setup slack at SS or hold slack
# at FF. It gives the slack of the paths that keep a cell in its flavor or
# size, for the power breakdown of scripts/power_breakdown.py.
proc fail {message} {
  puts "cell_slack: $message"
  exit 2
}

foreach name {PLATFORM_DIR SLACK_DEF SLACK_SPEF SLACK_SDC SLACK_CORNER SLACK_CELLS SLACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
foreach file [list $::env(SLACK_DEF) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
switch $::env(SLACK_CORNER) {
  SS { set property slack_max }
  FF { set property slack_min }
  default { fail "SLACK_CORNER must be SS or FF" }
}

set macros {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    # The kit has two releases of some libraries. The first is the sign-off's.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_$::env(SLACK_CORNER)_nldm_2*.lib*]] 0]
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
read_def $::env(SLACK_DEF)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set out [open $::env(SLACK_OUT) w]
puts $out "instance\tcell\tslack_ps"
set count 0
foreach inst [get_cells -quiet *] {
  set cell [get_property $inst ref_name]
  if {![regexp $::env(SLACK_CELLS) $cell]} {
    continue
  }
  set slack 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  # A cell with no timed path through it reads as unconstrained.
  puts $out [format "%s\t%s\t%s" [get_full_name $inst] $cell [expr {$slack >= 1e29 ? "none" : [format %.2f $slack]}]]
  incr count
}
close $out
if {$count == 0} {
  fail "no cell matches $::env(SLACK_CELLS)"
}
puts "cell_slack: $count cells in $::env(SLACK_OUT)"
