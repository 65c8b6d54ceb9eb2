# SCAN FLOP SWAP
# Every plain flop becomes its scan twin of the same drive and flavor. SDFH stores D on
# QN as DFFHQN does, so the function is unchanged while scan_en is low. The
# twin has two more pins, so each flop is made anew under its own name. The
# scan inputs stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "NCS scan: $swapped flops swapped for scan flops"

# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of the clock gates that it infers low. Scan
# shift needs every gate open, so each such pin is moved to scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "NCS scan: $opened clock gates joined to scan_en"
