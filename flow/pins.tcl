# PIN PLACEMENT
# Positions follow the floorplan plan, drawn for a core of 158 x 237 um and
# scaled to the real core. Data enter on the west and south-west and leave on
# the east, with clk and rst_n at the middle of the east edge.
global core_x core_y scale_x scale_y die_east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set scale_x [expr {[$core dx] / double($dbu) / 158.0}]
set scale_y [expr {[$core dy] / double($dbu) / 237.0}]
set die_east [expr {[$die xMax] / double($dbu)}]

proc spread_pins {pins edge from to} {
  global core_x core_y scale_x scale_y die_east
  set count [llength $pins]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$core_y + $along * $scale_y}]] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_east [expr {$core_y + $along * $scale_y}]] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list [expr {$core_x + $along * $scale_x}] 0] -force_to_die_boundary }
    }
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# FRONT END (west, below the PSS metric SRAM)
spread_pins [concat fe_valid fe_subframe [bus_bits fe_data 32]] west 4 66

# CLOCK AND RESET (east, middle)
spread_pins {rst_n clk} east 117.5 119.0

# REPORT STREAM AND INTERRUPT (east, below the clock)
spread_pins [concat irq rpt_valid rpt_ready [bus_bits rpt_data 64]] east 86 115.5

# APB (east, above the clock)
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
  [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32]]
spread_pins $apb_pins east 121 188

# SCAN (south, west of the capture row)
set scan_pins scan_en
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_pins south 2 27
