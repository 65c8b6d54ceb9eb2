# SPARE CELLS
# A group of spare gates and a spare flop in every tile of a regular grid over
# the core, so that a fix found after the base layers are made can be wired in
# metal alone. The groups are made after global placement and scan stitching,
# and the flop is a plain DFFHQN, so no chain takes it.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Two rows of cells, 2.4 um wide, so that a group also fits the narrow strips
# beside the SRAMs. The library has no 2:1 multiplexer: AO22 with a spare
# inverter on the select stands in for one. The gates share a tie cell, and
# each flop pin has one of its own.
set group {
  {
    flop     DFFHQNx1_ASAP7_75t_R
    tie_d    TIELOx1_ASAP7_75t_R
    tie_clk  TIELOx1_ASAP7_75t_R
    nand2_0  NAND2x1_ASAP7_75t_R
    nand2_1  NAND2x1_ASAP7_75t_R
    inv_0    INVx1_ASAP7_75t_R
    inv_1    INVx1_ASAP7_75t_R
  }
  {
    nor2_0   NOR2x1_ASAP7_75t_R
    nor2_1   NOR2x1_ASAP7_75t_R
    buf      BUFx2_ASAP7_75t_R
    ao21     AO21x1_ASAP7_75t_R
    oa21     OA21x2_ASAP7_75t_R
    mux      AO22x1_ASAP7_75t_R
    tie      TIELOx1_ASAP7_75t_R
  }
}
set group_width 0
foreach cells $group {
  set width 0
  foreach {kind master} $cells {
    incr width [[$db findMaster $master] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

# FREE ROW STRETCHES
# Rows are already cut around the macros and their halos. The soft blockages
# in front of the SRAM pins are kept clear as well, so that no spare takes
# tracks from a pin channel.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stretches [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece start end
      if {$x0 > $start} { lappend cut [list $start [expr {min($end, $x0)}]] }
      if {$x1 < $end} { lappend cut [list [expr {max($start, $x1)}] $end] }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    dict lappend stretches [$box yMin] [list $row {*}$piece]
  }
}

# GROUP PLACES
# Each tile takes its group at the free place in the tile nearest its centre,
# on two rows, one above the other, that are both free there. A tile that the
# macros and pin channels cover whole gets none.
set columns 8
set rows 12
set tile_width [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $rows}]
set places {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set west [expr {[$core xMin] + $column * $tile_width}]
    set south [expr {[$core yMin] + $row_index * $tile_height}]
    set center_x [expr {$west + $tile_width / 2}]
    set center_y [expr {$south + $tile_height / 2}]
    set best {}
    dict for {y lower_stretches} $stretches {
      set row_height [[[lindex $lower_stretches 0 0] getSite] getHeight]
      if {$y < $south || $y + 2 * $row_height > $south + $tile_height || ![dict exists $stretches [expr {$y + $row_height}]]} {
        continue
      }
      foreach lower $lower_stretches {
        foreach upper [dict get $stretches [expr {$y + $row_height}]] {
          lassign $lower row lower_start lower_end
          lassign $upper upper_row upper_start upper_end
          set site [[$row getSite] getWidth]
          set origin [[$row getBBox] xMin]
          set start [expr {max($lower_start, $upper_start, $west)}]
          set end [expr {min($lower_end, $upper_end, $west + $tile_width)}]
          set first [expr {$origin + ($start - $origin + $site - 1) / $site * $site}]
          set last [expr {$origin + ($end - $group_width - $origin) / $site * $site}]
          if {$last < $first} {
            continue
          }
          set x [expr {$origin + ($center_x - $group_width / 2 - $origin) / $site * $site}]
          set x [expr {min(max($x, $first), $last)}]
          set distance [expr {abs($x + $group_width / 2 - $center_x) + abs($y + $row_height - $center_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $row $upper_row]
          }
        }
      }
    }
    if {$best ne ""} {
      lappend places [list $column $row_index {*}[lrange $best 1 end]]
    }
  }
}

# GROUPS
# Every input is tied low. dont_touch keeps repair off the gates and their
# tie net. The flop and its ties stay free, because the tree builder stops on
# a dont_touch flop.
set counts [dict create]
foreach place $places {
  lassign $place column row_index x_start lower_row upper_row
  set prefix "spare_${column}_${row_index}"
  # The net is not named after its tie cell, since parasitics files name a
  # net's inner nodes NET:N, which a cell of the same name would shadow.
  set gate_tie [odb::dbNet_create $block "${prefix}_low"]
  foreach cells $group row [list $lower_row $upper_row] {
    set x $x_start
    foreach {kind master} $cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$kind"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      dict incr counts $master
      switch -glob $kind {
        flop - tie_* {
          continue
        }
        tie {
          [$inst findITerm L] connect $gate_tie
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $gate_tie
            }
          }
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $gate_tie setDoNotTouch 1

  # Repair gives each load of a free tie net a tie cell of its own, so the
  # flop pins get theirs here, under names that an ECO can find.
  foreach pin {D CLK} {
    set net [odb::dbNet_create $block "${prefix}_flop_[string tolower $pin]"]
    [[$block findInst "${prefix}_tie_[string tolower $pin]"] findITerm L] connect $net
    [[$block findInst "${prefix}_flop"] findITerm $pin] connect $net
  }
}
global_connect

puts "NCS spares: [llength $places] groups in $columns x $rows tiles of [format %.1f [expr {$tile_width / double($dbu)}]] x [format %.1f [expr {$tile_height / double($dbu)}]] um"
dict for {master count} $counts {
  puts "NCS spares: $count $master"
}
