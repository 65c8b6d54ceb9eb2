set here [file dirname [info script]]
source $here/libraries.tcl
source $here/design.tcl
read_sdc $::env(VIEWS_MODEL_SDC)

# MODEL
set corner [string tolower $::env(VIEWS_CORNER)]
set model $::env(VIEWS_LIB)
write_timing_model -library_name $::env(VIEWS_TOP)_$corner -cell_name $::env(VIEWS_TOP) $model.body

# PORTS TIMED AGAINST AN SRAM
# The SRAMs have a typical view only, so an arc whose paths start or end at
# one rests on that view at every corner.
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set through_sram {}
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
  if {[llength [find_timing_paths -from [get_ports $port] -to $srams -path_delay min_max]]} {
    lappend through_sram $port
  }
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
  if {[llength [find_timing_paths -from $srams -to [get_ports $port] -path_delay min_max]]} {
    lappend through_sram $port
  }
}
puts "views: [llength $through_sram] ports timed against an SRAM at $::env(VIEWS_CORNER)"

set body [open $model.body]
set out [open $model w]
puts $out "/* $::env(VIEWS_TOP) at $::env(VIEWS_CORNER), functional mode, from the routed netlist and its parasitics."
puts $out "   Delays include the block's derates (5%, and 10% on the SRAMs)."
if {[llength $through_sram]} {
  puts $out "   The SRAMs have a typical view only. Arcs of these ports have paths to or from an SRAM, and rest on that view:"
  foreach port $through_sram {
    puts $out "     $port"
  }
} else {
  puts $out "   No arc has a path to or from an SRAM, whose view is typical only."
}
puts $out "*/"
fcopy $body $out
close $body
close $out
file delete $model.body
