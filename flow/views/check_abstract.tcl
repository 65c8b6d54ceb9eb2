# ABSTRACT AND NETLIST IN THE PLACE-AND-ROUTE TOOL
set here [file dirname [info script]]
source $here/libraries.tcl
source $here/lefs.tcl
read_lef $::env(VIEWS_LEF)
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set problems {}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master eq "NULL"} {
  error "views: the LEF has no macro $::env(VIEWS_TOP)"
}

# SIZE
set definition [open $::env(VIEWS_DEF)]
while {[gets $definition line] >= 0 && ![regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {}
close $definition
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
  lappend problems "size $width x $height um, the DEF's die is [expr {($x1 - $x0) / double($dbu)}] x [expr {($y1 - $y0) / double($dbu)}] um"
}

# PINS
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set pins {}
set layer_count [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne {M8 M9}} {
      lappend problems "$name has pins on $layers, not on M8 and M9"
    }
    puts "views: $name [string tolower [$mterm getSigType]] pin, $shapes shapes on $layers"
    continue
  }
  dict set pins $name [$mterm getIoType]
  foreach layer $layers {
    dict incr layer_count $layer
    if {$layer ni $signal_layers} {
      lappend problems "$name has a pin on $layer"
    }
  }
}
set signal_pins [dict size $pins]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    lappend problems "port $name has no pin in the LEF"
  } elseif {[dict get $pins $name] ne [$bterm getIoType]} {
    lappend problems "$name is [dict get $pins $name] in the LEF and [$bterm getIoType] in the netlist"
  }
  dict unset pins $name
}
foreach name [dict keys $pins] {
  lappend problems "LEF pin $name is no port of the netlist"
}

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -dictionary -unique $obstructed]
if {$obstructed ne $signal_layers} {
  lappend problems "obstructions on $obstructed, not on $signal_layers"
}

# NETLIST
set macros 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } else {
    incr cells
  }
}

puts [format "views: abstract %.3f x %.3f um, %d signal pins (%s), obstructions on %s" $width $height \
  $signal_pins [join [lmap {layer count} $layer_count {list $layer $count}] ", "] [join $obstructed " "]]
puts "views: netlist of $cells cells and $macros SRAMs, [llength [$block getNets]] nets"
foreach problem $problems {
  puts "views: $problem"
}
if {[llength $problems]} {
  error "views: the abstract does not match the layout"
}
