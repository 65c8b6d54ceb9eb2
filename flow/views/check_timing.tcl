# CONSTRAINTS, PARASITICS AND TIMING MODELS IN THE TIMER
set here [file dirname [info script]]
source $here/libraries.tcl
source $here/lefs.tcl
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef -max $::env(VIEWS_MAX_SPEF)
read_spef -min $::env(VIEWS_MIN_SPEF)
read_sdc $::env(VIEWS_SDC)

set problems {}
set mode [file rootname [file tail $::env(VIEWS_SDC)]]

# CONSTRAINED
# The spare flops' clock pins are tied low on purpose, so a list of unclocked
# register pins that holds nothing else is dropped.
with_output_to_variable setup_report {check_setup -verbose}
set lines [split $setup_report "\n"]
set unchecked {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
    set listed [lrange $lines [expr {$index + 1}] [expr {$index + $count}]]
    if {[llength [lsearch -all -regexp -not $listed {^\s*spare_\d+_\d+_flop/CLK$}]] == 0} {
      puts "views: $count unclocked register pins, all of spare flops"
      incr index $count
      continue
    }
  }
  append unchecked $line "\n"
}
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  lappend problems "check_setup finds unconstrained or unclocked paths"
}
puts [format "views: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $::env(VIEWS_CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# TIMING MODELS
# Each model must have exactly the ports of the netlist.
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach model $::env(VIEWS_MODELS) {
  read_liberty $model
  set library [sta::find_liberty [file rootname [file tail $model]]]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $::env(VIEWS_TOP)]}]
  if {$cell eq "NULL"} {
    lappend problems "$model has no cell $::env(VIEWS_TOP)"
    continue
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend pins [[$members next] bus_name]
      }
      $members finish
    } else {
      lappend pins [$port bus_name]
    }
  }
  $iterator finish
  if {[lsort $pins] ne $ports} {
    lappend problems "$model has [llength $pins] pins against [llength $ports] ports"
  }
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs [llength [$arc_set timing_arcs]]
  }
  puts "views: [file tail $model], cell [$cell name] with [llength $pins] pins, [llength [$cell timing_arc_sets]] timing groups of $arcs arcs"
}

foreach problem $problems {
  puts "views: $problem"
}
if {[llength $problems]} {
  error "views: the timing views do not read back clean"
}
