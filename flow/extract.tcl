# ROUTED PARASITICS
# ncs_extract SPEF: writes the block as it stands to a DEF beside SPEF, has the
# open extractor read it (flow/open_extraction.tcl, the sign-off's extraction),
# and gives the result to every corner of the timer.
proc ncs_extract {spef} {
  set def [file rootname $spef].def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set log [file rootname $spef].log
  if {[catch {exec env NCS_EXTRACT_DEF=$def NCS_EXTRACT_SPEF=$spef NCS_EXTRACT_LEFS=$lefs \
                $::env(NCS_EXTRACT_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
                $::env(NCS_ROOT)/flow/open_extraction.tcl > $log 2>@1} message]} {
    error "open extraction failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "open extraction wrote no $spef, see $log"
  }
  file delete $def
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
