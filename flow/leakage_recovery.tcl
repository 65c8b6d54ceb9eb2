# LEAKAGE RECOVERY
# Leakage at SS is most of the idle power, and an SLVT or LVT cell leaks many
# times more than its RVT twin. Every Vt flavor has the same footprint, so a
# logic cell with setup slack to spare takes its RVT twin without new wires.
# Cells go in batches, most slack first, and a batch that brings the worst
# setup slack below the floor, or the worst hold slack below the routed hold
# margin, is taken back. An SLVT cell that cannot take its RVT twin then tries
# its LVT twin, which leaks about a sixth as much at SS. Flops take part, since
# an SLVT scan flop leaks 150 to 390 nW at SS, and hold is checked because a
# flop's twin has its own hold time. Cells that drive the clock stay as built.
# The SLVT cells go first, to RVT and then to LVT, and the LVT cells last: an
# SLVT cell leaks about six times its LVT twin, so the slack of a path is spent
# where it saves most. On r26, where LVT and SLVT cells went to RVT together,
# most slack first, 2,621 of the 2,910 SLVT logic cells kept their flavor on
# paths with 10 to 20 ps of setup slack at 833 ps.
set recovery_floor [expr {[info exists ::env(NCS_RECOVERY_FLOOR)] ? $::env(NCS_RECOVERY_FLOOR) : 10}]
set recovery_batch 200

# The timer reads the routed wires as the sign-off extracts them, at both
# corners.
source $::env(NCS_ROOT)/flow/extract.tcl
ncs_extract $::env(RESULTS_DIR)/6_recovery.spef
set start_slack [sta::worst_slack -max]
set floor [expr {min($start_slack, $recovery_floor)}]
set start_hold [sta::worst_slack -min]
set ::hold_floor [expr {min($start_hold, $::env(NCS_ROUTED_HOLD_MARGIN))}]

proc output_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  return $slack
}

# candidates PATTERN TWIN: logic cells whose master matches PATTERN, with
# setup slack above the floor, each with the master it should take
proc candidates {pattern twin floor} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master -> base]} {
      continue
    }
    if {[$inst isDoNotTouch] || [string match ICG* $master] || [string match {*DECAP*} $master]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set slack [output_slack $inst]
    if {$slack > $floor} {
      lappend found [list $slack $inst ${base}$twin]
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# A batch that fails is split in halves, down to single cells.
proc try_batch {entries floor} {
  set undo {}
  foreach entry $entries {
    lassign $entry slack inst twin
    set name [$inst getName]
    lappend undo [list $name [[$inst getMaster] getName]]
    replace_cell $name $twin
  }
  if {[sta::worst_slack -max] >= $floor && [sta::worst_slack -min] >= $::hold_floor} {
    incr ::recovery_swapped [llength $entries]
    return
  }
  foreach entry $undo {
    replace_cell {*}$entry
  }
  if {[llength $entries] == 1} {
    incr ::recovery_kept
    return
  }
  set half [expr {[llength $entries] / 2}]
  try_batch [lrange $entries 0 [expr {$half - 1}]] $floor
  try_batch [lrange $entries $half end] $floor
}

foreach {pattern twin flavor} {{^(.*_ASAP7_75t_)SL$} R RVT {^(.*_ASAP7_75t_)SL$} L LVT {^(.*_ASAP7_75t_)L$} R RVT} {
  set ::recovery_swapped 0
  set ::recovery_kept 0
  set candidates [candidates $pattern $twin $floor]
  for {set first 0} {$first < [llength $candidates]} {incr first $recovery_batch} {
    try_batch [lrange $candidates $first [expr {$first + $recovery_batch - 1}]] $floor
  }
  puts "NCS leakage: $::recovery_swapped of [llength $candidates] cells took their $flavor twin, $::recovery_kept kept their flavor; worst setup slack [format %.1f [sta::worst_slack -max]] ps from [format %.1f $start_slack] ps, hold [format %.1f [sta::worst_slack -min]] ps from [format %.1f $start_hold] ps"
}
