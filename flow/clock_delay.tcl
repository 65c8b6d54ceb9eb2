# DELAY ON THE CLOCK TRUNK
# Above the level-1 clock gates the tree runs in every cycle. The tree builder
# balances the trunk's branches with clock buffers: chains of them carry the
# synchronizer and reset flops that no gate drives, and buffers that drive a
# single buffer pad the shallower gated branches. A delay cell gives two to
# three BUFx4 delays for a quarter of one BUFx4's internal power, so these
# branches are rebuilt here from delay cells, each to the arrival that the
# tree gave it.

set ::delay_masters {}
foreach name {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
  lappend ::delay_masters [[ord::get_db] findMaster $name]
}
set ::leaf_driver [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::delay_block [ord::get_db_block]
set ::delay_dbu [$::delay_block getDbUnitsPerMicron]
set ::delay_count 0
set ::delay_tolerance 4.0

proc trunk_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Sinks below a net through buffers: a list of {kind iterm}, the kind being
# gate, register or other.
proc cone_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[trunk_buffer $inst]} {
      lappend sinks {*}[cone_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks [list gate $iterm]
    } elseif {[string match HB* $master]} {
      lappend sinks {*}[cone_sinks [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      lappend sinks [list other $iterm]
    } else {
      lappend sinks [list register $iterm]
    }
  }
  return $sinks
}

proc cone_buffers {net} {
  set buffers {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[trunk_buffer $inst]} {
      lappend buffers $inst {*}[cone_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# A chain of delay cells of the given sizes from the tap net to the loads,
# spread from one point to the other. Returns the cells and nets it made.
proc build_chain {tap loads from to sizes end_master} {
  set made_insts {}
  set made_nets {}
  set steps [expr {[llength $sizes] + ($end_master eq "NULL" ? 0 : 1)}]
  lassign $from fx fy
  lassign $to tx ty
  set input $tap
  set index 0
  set masters {}
  foreach size $sizes {
    lappend masters [lindex $::delay_masters $size]
  }
  if {$end_master ne "NULL"} {
    lappend masters $end_master
  }
  foreach master $masters {
    incr ::delay_count
    if {$end_master eq "NULL"} {
      set fraction [expr {double($index) / $steps}]
    } else {
      set fraction [expr {$steps > 1 ? double($index) / ($steps - 1) : 1.0}]
    }
    set inst [odb::dbInst_create $::delay_block $master clkdelay_$::delay_count]
    $inst setLocation [expr {round($fx + ($tx - $fx) * $fraction)}] [expr {round($fy + ($ty - $fy) * $fraction)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::delay_block clknet_delay_$::delay_count]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend made_insts $inst
    lappend made_nets $output
    set input $output
    incr index
  }
  foreach load $loads {
    $load connect $input
  }
  return [list $made_insts $made_nets]
}

proc remove_chain {made loads} {
  lassign $made insts nets
  foreach load $loads {
    $load disconnect
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc remove_buffers {buffers} {
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# Sizes the chain until the mean arrival at the probe pins is within the
# tolerance of the target: a smaller or larger cell moves it by about 12 ps,
# a cell more or less by 30 to 80 ps. Where no size meets it, the nearest
# wins, a late arrival counting late_weight times.
proc tune_chain {tap loads from to end_master target probes first_count late_weight} {
  set sizes [lrepeat $first_count 3]
  set best {}
  set best_error 0.0
  set best_cost 1e9
  set tried {}
  for {set round 0} {$round < 24} {incr round} {
    set made [build_chain $tap $loads $from $to $sizes $end_master]
    estimate_parasitics -placement
    set error [expr {[mean_arrival $probes] - $target}]
    puts [format "NCS clock delay: sizes {%s} give %+.1f ps" $sizes $error]
    lappend tried $sizes
    set cost [expr {$error > 0 ? $late_weight * $error : -$error}]
    if {$cost < $best_cost} {
      set best $sizes
      set best_error $error
      set best_cost $cost
    }
    remove_chain $made $loads
    if {abs($error) <= $::delay_tolerance} {
      break
    }
    set next $sizes
    if {$error > 0} {
      set index [lsearch -not -exact -all $next 0]
      if {[llength $index] > 0} {
        set at [lindex $index end]
        lset next $at [expr {[lindex $next $at] - 1}]
      } elseif {[llength $next] > 0} {
        set next [lrange $next 1 end]
      } else {
        break
      }
    } else {
      set index [lsearch -not -exact -all $next 3]
      if {[llength $index] > 0} {
        set at [lindex $index 0]
        lset next $at [expr {[lindex $next $at] + 1}]
      } else {
        lappend next 0
      }
    }
    if {$next in $tried} {
      break
    }
    set sizes $next
  }
  build_chain $tap $loads $from $to $best $end_master
  return [list $best $best_error]
}

proc trunk_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[trunk_buffer $inst] || [string match HB* [[$inst getMaster] getName]]} {
      lappend nets {*}[trunk_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$::delay_block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend clock_ports $port
    }
  }
}
estimate_parasitics -placement

# UNGATED REGISTERS
# Each trunk branch that ends at registers alone becomes one leaf buffer at
# the registers behind a chain of delay cells from where the branch left the
# trunk.
proc ungated_branch {port} {
  foreach net [trunk_nets [$port getNet]] {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![trunk_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set kinds [lsort -unique [lmap sink [cone_sinks $output] {lindex $sink 0}]]
      set parent_kinds [lsort -unique [lmap sink [cone_sinks $net] {lindex $sink 0}]]
      if {$kinds eq "register" && $parent_kinds ne "register"} {
        return $inst
      }
    }
  }
  return "NULL"
}

foreach port $clock_ports {
  while {[set root [ungated_branch $port]] ne "NULL"} {
    set tap [[$root findITerm A] getNet]
    set output [[$root findITerm Y] getNet]
    set registers [lmap sink [cone_sinks $output] {lindex $sink 1}]
    set buffers [linsert [cone_buffers $output] 0 $root]
    set target [mean_arrival $registers]
    set delay [expr {$target - [pin_arrival [$root findITerm A]]}]
    set from [$root getLocation]
    set to [centroid $registers]
    set names [lmap buffer $buffers {$buffer getName}]
    foreach register $registers {
      $register disconnect
    }
    remove_buffers $buffers
    set first_count [expr {max(0, round(($delay - 40.0) / 80.0))}]
    lassign [tune_chain $tap $registers $from $to $::leaf_driver $target $registers $first_count 2] sizes error
    puts [format "NCS clock delay: %d registers of %s, %d buffers (%s) gave way to delay cells {%s} and a leaf buffer, arrival %.1f ps against %.1f" \
      [llength $registers] [$port getName] [llength $names] [join $names " "] $sizes [expr {$target + $error}] $target]
  }
}

# PADDING BUFFERS
# A trunk buffer that drives a single buffer on a short net only delays the
# branch below. A chain of such buffers becomes delay cells that bring the
# last buffer's output to the same arrival.
foreach port $clock_ports {
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [trunk_nets [$port getNet]] {
      foreach iterm [net_loads $net] {
        set first [$iterm getInst]
        set chain {}
        set inst $first
        while {[trunk_buffer $inst]} {
          set loads [net_loads [[$inst findITerm Y] getNet]]
          if {[llength $loads] != 1 || ![trunk_buffer [[lindex $loads 0] getInst]]} {
            break
          }
          lappend chain $inst
          set inst [[lindex $loads 0] getInst]
        }
        if {[llength $chain] == 0} {
          continue
        }
        set end $inst
        set end_input [$end findITerm A]
        set end_output [$end findITerm Y]
        lassign [$first getLocation] fx fy
        lassign [$end getLocation] ex ey
        set span [expr {(abs($ex - $fx) + abs($ey - $fy)) / double($::delay_dbu)}]
        if {$span > 40.0} {
          continue
        }
        set target [pin_arrival $end_output]
        set delay [expr {[pin_arrival $end_input] - [pin_arrival [$first findITerm A]]}]
        set names [lmap buffer $chain {$buffer getName}]
        $end_input disconnect
        remove_buffers $chain
        set first_count [expr {max(1, round($delay / 80.0))}]
        lassign [tune_chain $net [list $end_input] [list $fx $fy] [list $ex $ey] NULL $target [list $end_output] $first_count 1] sizes error
        puts [format "NCS clock delay: %s gave way to delay cells {%s} before %s, arrival %.1f ps against %.1f" \
          [join $names " "] $sizes [$end getName] [expr {$target + $error}] $target]
        set changed 1
        break
      }
      if {$changed} {
        break
      }
    }
  }
}

global_connect
detailed_placement
estimate_parasitics -placement
set placed 0
foreach inst [$::delay_block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} {
    incr placed
  }
}
puts "NCS clock delay: $placed delay cells and leaf buffers placed"
