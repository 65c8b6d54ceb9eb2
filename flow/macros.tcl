# MACRO PLACEMENT
# Coordinates of the plan are for a core of 158 x 237 um. Macros on an edge
# stay flush with it, and the others scale with the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set scale_x [expr {$core_width / 158.0}]
set scale_y [expr {$core_height / 237.0}]
set core_top [expr {$core_y + $core_height}]

# place_macro puts the pins on tracks, which may move a macro by up to half a
# track pitch either way. Those flush with the north edge aim one M4 pitch low
# so that they stay inside the core.
set track_margin 0.048

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# PSS METRIC SRAM (north-west corner, pins east)
set pss [macros_of $block fakeram7_2048x39]
lassign [macro_size $block $pss] width height
place_macro -macro_name $pss -orientation MY \
  -location [list $core_x [expr {$core_top - $height - $track_margin}]]

# CAPTURE RING (south edge, 12 um pin channel west of each)
set capture_channel 12.0
set x [expr {$core_x + 30.0 * $scale_x + $capture_channel}]
foreach ram [macros_of $block fakeram_256x128] {
  lassign [macro_size $block $ram] width height
  place_macro -macro_name $ram -orientation R0 -location [list $x $core_y]
  set x [expr {$x + $width + $capture_channel}]
}
set capture_top [expr {$core_y + $height}]

# FFT WORKING MEMORY (north of the capture row, pins east towards the butterfly)
set fft [macros_of $block fakeram7_128x64]
lassign [macro_size $block $fft] width height
place_macro -macro_name $fft -orientation MY \
  -location [list [expr {$core_x + 40.0 * $scale_x}] [expr {$core_y + 96.0 * $scale_y}]]

# SSS METRIC SRAMS (north edge, 10 um pin channel west of each)
set metric_channel 10.0
set x [expr {$core_x + 40.0 * $scale_x + $metric_channel}]
foreach ram [macros_of $block fakeram7_256x32] {
  lassign [macro_size $block $ram] width height
  place_macro -macro_name $ram -orientation R0 \
    -location [list $x [expr {$core_top - $height - $track_margin}]]
  set x [expr {$x + $width + $metric_channel}]
}

# CONTEXT SRAM (north-east corner, pins west into an 11 um channel)
set context [macros_of $block fakeram7_64x256]
lassign [macro_size $block $context] width height
place_macro -macro_name $context -orientation R0 \
  -location [list [expr {$core_x + $core_width - $width}] [expr {$core_top - $height - $track_margin}]]

# CHANNEL MOUTHS
# Soft blockages keep standard cells out of the pin channels and the first
# few microns in front of them, while repair buffers can still go there.
set mouth 4.0
foreach ram [macros_of $block fakeram_256x128] {
  set box [[$block findInst $ram] getBBox]
  set east [expr {[$box xMin] / double($dbu)}]
  create_blockage -soft -region [list [expr {$east - $capture_channel}] $core_y $east [expr {$capture_top + $mouth}]]
}
foreach ram [concat [macros_of $block fakeram7_256x32] [macros_of $block fakeram7_64x256]] {
  set box [[$block findInst $ram] getBBox]
  set east [expr {[$box xMin] / double($dbu)}]
  set channel [expr {[string match *64x256* [[[$block findInst $ram] getMaster] getName]] ? 11.0 : $metric_channel}]
  create_blockage -soft -region [list [expr {$east - $channel}] [expr {[$box yMin] / double($dbu) - $mouth}] $east $core_top]
}
