proc fail {code message} {
  puts "clock_insertion: $message"
  exit $code
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail 2 "$name is not set"
  }
  return $default
}

# INPUTS
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]
set design [setting CHECK_DESIGN]
set spef [setting CHECK_SPEF]
set sdc_files [setting CHECK_SDC]
set clock_name [setting CHECK_CLOCK clk]
set max_insertion [setting CHECK_MAX_INSERTION 350]
set max_skew [setting CHECK_MAX_SKEW 80]
set macros [setting CHECK_MACROS none]
if {$macros eq "none"} {
  set macros {}
}
foreach file [concat $design $spef $sdc_files] {
  if {![file readable $file]} {
    fail 2 "cannot read $file"
  }
}

# SLOW CORNER LIBRARIES
set slow_libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]
if {[llength $slow_libs] == 0} {
  fail 2 "no slow-corner Liberty in $platform/lib/NLDM"
}
foreach lib $slow_libs {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {[string match *.def $design]} {
    read_def $design
  } else {
    read_verilog $design
    link_design [setting CHECK_TOP]
  }
}

# CONSTRAINTS AND PARASITICS
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ps
if {[catch {get_clocks $clock_name} clock] || [llength $clock] != 1} {
  fail 2 "no clock named $clock_name"
}
read_spef $spef

# SINKS
# Every register and SRAM clock pin on the rising edge of the clock. Clock
# gates are not registers here, so their pins are left out.
set sinks [all_registers -clock_pins -rise_clock $clock]
if {[llength $sinks] == 0} {
  fail 2 "no register or SRAM clock pins on $clock_name"
}
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail 2 "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set report [open $::env(CHECK_REPORT) w]
  foreach entry $arrivals {
    puts $report [format "%8.1f %s" {*}$entry]
  }
  close $report
}

# RESULT
puts [format "sinks %d of clock %s, earliest %.1f ps at %s, latest %.1f ps at %s" \
  [llength $sinks] $clock_name $earliest $earliest_pin $latest $latest_pin]
puts [format "FIGURE clock_insertion_ps %.1f" $latest]
puts [format "FIGURE clock_skew_ps %.1f" $skew]
if {$latest > $max_insertion || $skew > $max_skew} {
  fail 1 [format "FAIL, limits are %s ps insertion and %s ps skew" $max_insertion $max_skew]
}
puts "clock_insertion: PASS"
