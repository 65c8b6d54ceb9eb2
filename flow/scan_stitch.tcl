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

# A synchronizer's first stage must not end a chain, since its scan output
# would then sample a metastable value.
proc first_stage {inst} {
  return [regexp {\.stage1\$} [$inst getName]]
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

# STITCH
set index 0
foreach flops $chains {
  if {[llength $flops] > $longest} {
    puts "NCS scan: warning, chain $index has [llength $flops] flops, more than $longest"
  }
  for {set tail [expr {[llength $flops] - 1}]} {$tail > 0 && [first_stage [lindex $flops $tail]]} {incr tail -1} {}
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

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
  puts "NCS scan: chain $index of [llength $flops] flops"
  incr index
}
