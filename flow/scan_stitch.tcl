# SCAN STITCHING
# Chains are stitched by location after global placement: each domain's scan
# flops are ordered along a serpentine over the die and cut into chains of
# nearly equal length. Chains 0 to 14 hold the clk flops and chain 15 the pclk
# flops, so no chain crosses a domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains $::env(NCS_CORE_CHAINS)
set band_height [expr {10.0 * $dbu}]
set longest 999

# CLOCK ROOTS
# A flop's domain is the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# FLOPS KNOWN FROM RESET ON
# The scan output of a chain is a functional output too, so each chain ends on
# a flop whose value the synchronous reset decides, and scan_out is known
# after reset.
# The reset nets are traced from the second synchronizer stage, whose QN is
# high while the reset is asserted, through buffers and inverters.
proc reset_levels {block} {
  set levels [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_(core|apb)_reset\.stage2\$} [$inst getName]]} {
      lappend queue [list [[$inst findITerm QN] getNet] 1]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level
    if {$net eq "NULL" || [dict exists $levels [$net getName]]} {
      continue
    }
    dict set levels [$net getName] $level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      set master [[$gate getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$gate findITerm Y] getNet] $level]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$gate findITerm Y] getNet] [expr {1 - $level}]]
      }
    }
  }
  return $levels
}

# Term sizes of a complex gate, read from its name (AO221 has terms of 2, 2
# and 1 inputs). AND, NAND, OR and NOR are one term.
proc gate_terms {master} {
  if {[regexp {^(N?AND|N?OR)(\d)x} $master -> kind size]} {
    return [list [string map {NAND AND NOR OR} $kind] [list $size]]
  }
  if {[regexp {^(AO|OA)(\d+)I?x} $master -> kind sizes]} {
    return [list [expr {$kind eq "AO" ? "OR" : "AND"}] [split $sizes ""]]
  }
  return {}
}

# A flop is known from reset on when its D is a reset net, or comes from a
# gate whose output one reset input decides alone: an input of a one-input
# term of a sum of products at 1, or of a product of sums at 0. For plain
# gates the one term is the whole gate.
proc reset_known {inst levels} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $levels [$net getName]]} {
    return 1
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set gate [$driver getInst]
    set terms [gate_terms [[$gate getMaster] getName]]
    if {[llength $terms] == 0} {
      return 0
    }
    lassign $terms outer sizes
    set controlling [expr {$outer eq "OR" ? 1 : 0}]
    foreach input [$gate getITerms] {
      set input_net [$input getNet]
      if {![$input isInputSignal] || $input_net eq "NULL" || ![dict exists $levels [$input_net getName]]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      set term [expr {[scan [string index $pin 0] %c] - 65}]
      set size [expr {[llength $sizes] == 1 ? 1 : [lindex $sizes $term]}]
      if {[dict get $levels [$input_net getName]] == $controlling && ([llength $sizes] == 1 || $size == 1)} {
        return 1
      }
    }
  }
  return 0
}

# SCAN FLOPS BY DOMAIN
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { error "NCS scan: [$inst getName] has no clock from a port" }
  }
}

# CHAINS
set chains {}
set ordered [serpentine $core_flops $band_height]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine $apb_flops $band_height]

# Synchronizer stages and the flops that launch into a first stage, through
# up to three gates, belong to a crossing. A first stage or a launching flop
# never ends a chain, so that scan_out adds no load to a crossing and never
# samples a metastable value.
proc crossing_flop {inst} {
  if {[regexp {\.stage[12]\$} [$inst getName]]} {
    return 1
  }
  set queue [list [list [[$inst findITerm QN] getNet] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [$load findITerm Y]
      if {[[$iterm getMTerm] getName] eq "D" && [regexp {\.stage1\$} [$load getName]]} {
        return 1
      } elseif {$output ne "NULL" && $depth < 3} {
        lappend queue [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return 0
}

# CHAIN ENDS
# Each chain ends on the flop of its own domain, known from reset on, that
# lies nearest its last flop. That flop leaves the chain that held it.
# The second stage of a synchronizer is the last choice, for a domain that
# has no other flop known from reset on.
set levels [reset_levels $block]
set known [dict create]
foreach inst [concat $core_flops $apb_flops] {
  if {[reset_known $inst $levels]} {
    if {![crossing_flop $inst]} {
      dict set known $inst 1
    } elseif {[regexp {\.stage2\$} [$inst getName]]} {
      dict set known $inst 2
    }
  }
}
set ends {}
set index 0
foreach flops $chains {
  lassign [[lindex $flops end] getLocation] x y
  set best "NULL"
  foreach rank {1 2} {
    set best_distance 0
    foreach inst [expr {$index < $core_chains ? $core_flops : $apb_flops}] {
      if {![dict exists $known $inst] || [dict get $known $inst] != $rank || $inst in $ends} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      break
    }
  }
  if {$best eq "NULL"} {
    error "NCS scan: no flop known from reset on is left for chain $index"
  }
  lappend ends $best
  incr index
}
set chains [lmap flops $chains end $ends {
  concat [lmap inst $flops {expr {$inst in $ends ? [continue] : $inst}}] [list $end]
}]

# CHAIN LENGTHS
# Taking an end from a neighbour can leave a core chain one flop over the
# limit. Its excess moves on to the next chain along the serpentine, and any
# excess that reaches the last chain moves back the same way, each time next
# to the flops it lay beside.
for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
  set next [expr {$chain + 1}]
  while {[llength [lindex $chains $chain]] > $longest} {
    set flops [lindex $chains $chain]
    lset chains $next [linsert [lindex $chains $next] 0 [lindex $flops end-1]]
    lset chains $chain [lreplace $flops end-1 end-1]
  }
}
for {set chain [expr {$core_chains - 1}]} {$chain > 0} {incr chain -1} {
  set previous [expr {$chain - 1}]
  while {[llength [lindex $chains $chain]] > $longest} {
    set flops [lindex $chains $chain]
    lset chains $previous [linsert [lindex $chains $previous] end-1 [lindex $flops 0]]
    lset chains $chain [lrange $flops 1 end]
  }
}

# STITCH
set index 0
foreach flops $chains {
  if {[llength $flops] > $longest} {
    puts "NCS scan: warning, chain $index has [llength $flops] flops, more than $longest"
  }

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  # The RTL ties scan_out low until now, so its tie cell and any port buffer go.
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]] || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  $port connect $previous
  puts "NCS scan: chain $index of [llength $flops] flops, ending on [[lindex $flops end] getName]"
  incr index
}

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. It gets a tree of its own,
# built by location: a leaf buffer for each group of neighbouring sinks, and
# two levels above them, each buffer at the centroid of its loads.
set db [ord::get_db]
set scan_enable [port_net $block scan_en]

# Timing-driven global placement has already buffered scan_en by its own
# rules. Those repeaters go, and every sink returns to the port net.
set queue [list [list $scan_enable 0]]
set repeaters {}
set sink_pins {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend repeaters $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]]
    } elseif {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
      error "NCS scan: scan_en reaches [$inst getName] ($master) [[$iterm getMTerm] getName] [expr {$inverted ? "inverted" : ""}]"
    } else {
      lappend sink_pins $iterm
    }
  }
}
foreach repeater $repeaters {
  set net [[$repeater findITerm Y] getNet]
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
}
foreach iterm $sink_pins {
  $iterm disconnect
  $iterm connect $scan_enable
}

proc drive_groups {block db groups pin master level} {
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  set number 0
  foreach group $groups {
    # Buffer and net names differ, since parasitics files name a net's
    # inner nodes NET:N, which a buffer of the same name would shadow.
    set name "scan_en_${level}_$number"
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      set load [$inst findITerm $pin]
      $load disconnect
      $load connect $net
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    lappend drivers $buffer
    incr number
  }
  return $drivers
}

proc chunks {insts size} {
  set groups {}
  for {set first 0} {$first < [llength $insts]} {incr first $size} {
    lappend groups [lrange $insts $first [expr {$first + $size - 1}]]
  }
  return $groups
}

set sinks [lmap iterm $sink_pins {$iterm getInst}]
set leaves [drive_groups $block $db [chunks [serpentine $sinks [expr {5 * $dbu}]] 24] SE BUFx4_ASAP7_75t_R leaf]
set branches [drive_groups $block $db [chunks [serpentine $leaves [expr {20 * $dbu}]] 16] A BUFx8_ASAP7_75t_R branch]
set trunks [drive_groups $block $db [chunks [serpentine $branches [expr {80 * $dbu}]] 16] A BUFx12f_ASAP7_75t_R trunk]
set root [lindex [drive_groups $block $db [list $trunks] A BUFx12f_ASAP7_75t_R root] 0]
[$root findITerm A] connect $scan_enable
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]
puts "NCS scan: scan_en tree of [llength $repeaters] repeaters replaced by a root, [llength $trunks] trunk, [llength $branches] branch and [llength $leaves] leaf buffers for [llength $sinks] pins"

# The new buffers join the supply nets, since the grid's connections were
# made before they existed.
global_connect
