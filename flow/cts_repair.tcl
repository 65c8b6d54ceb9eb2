# LEAF BUFFERS BELOW CLOCK GATES
# The tree builder starts the tree of every gated net with its root buffer,
# so a clock gate that clocks a dozen registers drives a BUFx24. Where such a
# buffer drives only register clock pins, BUFx8 takes its place: the gated
# branches then draw less clock power, and the repair below sees the change.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    continue
  }
  set gate_driven 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate_driven 1
    }
  }
  set sinks [expr {[llength [$output_net getITerms]] - 1}]
  set registers_only 1
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] ne "CLK"} {
      set registers_only 0
    }
  }
  if {$gate_driven && $registers_only && $sinks <= 24} {
    $inst swapMaster $leaf_master
    incr leaf_swaps
  }
}
puts "NCS clock leaves: $leaf_swaps BUFx24 below clock gates took BUFx8"

# SMALL ENDS OF THE TREE
# The trunk runs in every cycle, and the tree builder ends it at each level-1
# gate with a BUFx12f or BUFx16f that drives that gate's clock pin alone.
# These drew 5 to 7 uW each of internal power in idle on r28, a third of the
# trunk's 229 uW. A clock buffer that drives four clock pins at most on a
# short net takes BUFx4, whose delay into so small a load is about the same.
# Only trunk buffers take it: below a gate a buffer runs only while the gate
# is open, and a BUFx4 there that drives the next gate adds its delay to every
# register below (354 ps of insertion on r38a, against the limit of 350 ps).
proc on_trunk {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return 0
      }
      set input [$driver findITerm A]
      set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    set net $next
  }
  return 0
}

set end_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set end_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set sinks 0
  set ends 1
  set xs {}
  set ys {}
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
    if {$load eq $inst} {
      continue
    }
    incr sinks
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set ends 0
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$ends && $sinks <= 4 && $span < 30 && [on_trunk [[$inst findITerm A] getNet]]} {
    $inst swapMaster $end_master
    incr end_swaps
  }
}
puts "NCS clock ends: $end_swaps trunk buffers with four clock pins at most took BUFx4"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean register arrival once the tree stands, so
# the constraints are read again. The layout keeps scan_en free.
set ::clock_tree_built 1
source $::env(NCS_FUNC_SDC)
source $::env(NCS_ROOT)/flow/scan_enable.tcl
set_propagated_clock [all_clocks]

# DELAY ON THE TRUNK
source $::env(NCS_ROOT)/flow/clock_delay.tcl

# CLOCK ROUTING RULE
assign_ndr -ndr ncs_clock -all_clocks

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
