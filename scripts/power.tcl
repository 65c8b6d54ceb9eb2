proc fail {message} {
  puts "power: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# INPUTS
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [setting PLATFORM_DIR $flow_home/platforms/asap7]
set design [setting CHECK_DESIGN]
set spef [setting CHECK_SPEF]
set sdc_files [setting CHECK_SDC]
set activity [setting CHECK_ACTIVITY]
set macros [setting CHECK_MACROS none]
if {$macros eq "none"} {
  set macros {}
}
foreach file [concat $design $spef $activity $sdc_files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# SLOW CORNER LIBRARIES
set slow_libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*]
if {[llength $slow_libs] == 0} {
  fail "no slow-corner Liberty in $platform/lib/NLDM"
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

# CONSTRAINTS, PARASITICS AND ACTIVITY
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef
set scope [setting CHECK_SCOPE]
if {[string match *.vcd $activity]} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity
}
report_activity_annotation

# POWER
report_power > [setting CHECK_REPORT]
report_power
