# FAILING PATHS
# Every failing setup endpoint at SS with its worst path, on the placed or
# routed DEF with estimated wires and ideal clocks: slack, start, end, cell
# stages, wire delay, the longest single wire and the largest fanout.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {RVT LVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
set macros {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
foreach macro $macros {
  read_liberty $libraries/$macro.lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(NCS_DEF)
read_sdc $::env(NCS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(NCS_REPORT) w]
puts $out "slack_ps,start,end,stages,wire_ps,longest_wire_ps,max_fanout,max_fanout_net,cell_ps"
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set points [get_property $path points]
  set stages 0
  set wire 0.0
  set longest 0.0
  set fanout 0
  set fanout_net ""
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $delay}]
        if {$delay > $longest} {
          set longest $delay
        }
      } else {
        incr stages
      }
    }
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        if {$loads > $fanout} {
          set fanout $loads
          set fanout_net [get_full_name $net]
        }
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  set first [lindex $points 0]
  set last [lindex $points end]
  set slack [get_property $path slack]
  set cell [expr {[get_property $last arrival] - [get_property $first arrival] - $wire}]
  puts $out [format "%.1f,%s,%s,%d,%.1f,%.1f,%d,%s,%.1f" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $stages $wire $longest $fanout $fanout_net $cell]
}
close $out
