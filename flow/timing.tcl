# PLACED TIMING
# Slow corner, estimated wires, ideal clocks, with the scan flops, clock gates,
# derates and uncertainty of the functional mode.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $libraries/$macro.lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(NCS_DEF)
read_sdc $::env(NCS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(NCS_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report

# FAILING ENDPOINTS BY UNIT
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$path pin]]
  set unit [lindex [split $name ./] 0]
  if {![string match u_* $unit]} {
    set unit ports
  }
  set slack [$path slack]
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
}
set out [open $report a]
puts $out "\nFailing setup endpoints by unit"
puts $out [format "%-12s %10s %12s" unit endpoints "worst (ps)"]
foreach unit [lsort [dict keys $count]] {
  puts $out [format "%-12s %10d %12.1f" $unit [dict get $count $unit] [sta::time_sta_ui [dict get $worst $unit]]]
}
close $out
