# OPEN EXTRACTION
# Extracts a routed DEF with the platform's LEFs and extraction rules and the
# cut resistances of its setRC.tcl, and writes the parasitics as SPEF. This is
# the extraction that the sign-off makes of the final layout. The layout tool's
# own extraction read the capture SRAMs' data inputs up to 3.4 ps better at
# hold (r26), which no setting of it closed (runs/r27_power_recovery.rst), so
# the hold repair on routed wires and the leakage recovery read this one.
proc fail {message} {
  puts "open_extraction: $message"
  exit 2
}
foreach name {PLATFORM_DIR RCX_RULES NCS_EXTRACT_DEF NCS_EXTRACT_SPEF NCS_EXTRACT_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach lef $::env(NCS_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(NCS_EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance; setRC.tcl does.
set tech [ord::get_db_tech]
set cuts 0
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      fail "setRC.tcl names $layer, which the technology lacks"
    }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  fail "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(NCS_EXTRACT_SPEF)
puts "open_extraction: $cuts cut layers, parasitics in $::env(NCS_EXTRACT_SPEF)"
