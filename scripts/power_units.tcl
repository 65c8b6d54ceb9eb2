source [file join [file dirname [info script]] power.tcl]

# GROUP TOTALS WITH ALL DIGITS
report_power -digits 6 > [setting CHECK_GROUPS]

# REGISTERS AND SCENE
set scene [sta::parse_scene_or_default {}]
foreach register [all_registers -cells] {
  set sequential([get_full_name $register]) 1
}

# PER-INSTANCE POWER
# Groups follow the timer's own rule, so the sums can be held against report_power:
# macros first, then instances whose every output is a clock, then registers.
set macros {}
set table [open [setting CHECK_INSTANCES] w]
puts $table "instance\tcell\tgroup\tinternal\tswitching\tleakage\ttotal\toutputs"
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  set name [get_full_name $instance]
  set outputs {}
  set clock 1
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] ne "input"} {
      lappend outputs [get_property $pin lib_pin_name]
      if {![sta::is_clock $pin]} {
        set clock 0
      }
    }
  }
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    set group macro
    lappend macros $instance
  } elseif {$clock} {
    set group clock
  } elseif {[info exists sequential($name)]} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table [join [list $name [get_property $instance ref_name] $group $internal $switching $leakage $total [join $outputs ,]] \t]
}
$iterator finish
close $table

# MACRO ENABLES
set table [open [setting CHECK_MACRO_PINS] w]
puts $table "instance\tpin\tactivity"
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    set lib_pin [get_property $pin lib_pin_name]
    if {[get_property $pin direction] ne "input" || [string match {*\[*} $lib_pin]} {
      continue
    }
    puts $table [join [list [get_full_name $macro] $lib_pin [get_property $pin activity]] \t]
  }
}
close $table
