source [file join [file dirname [info script]] layout.tcl]

# SUPPLY PINS ON M8
# The grid's pins are its M9 straps. The M8 straps under them become pins as
# well, so that the chip can join the grid on either layer.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# ABSTRACT
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# The writer blocks every layer in use over the whole die, implant layers and
# M8 and M9 too. Only the signal layers keep their obstruction: the block's
# shapes on M8 and M9 are all supply pins, which the chip's router keeps
# clear of anyway.
set obstructed {M1 M2 M3 M4 M5 M6 M7}
set source [open $lef.full]
set out [open $lef w]
set section ""
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set keep 1
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $obstructed}]
  }
  if {$keep} {
    puts $out $line
  }
}
close $source
close $out
file delete $lef.full
