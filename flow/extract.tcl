# ROUTED PARASITICS
# ncs_extract SPEF: writes the block as it stands to a DEF beside SPEF, has the
# open extractor read it (flow/open_extraction.tcl, the sign-off's extraction),
# and gives the result to every corner of the timer.
proc ncs_extract {spef} {
  set def [file rootname $spef].def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set log [file rootname $spef].log
  file delete -force $spef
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

  # The port budgets count from the register nearest the mean clock arrival,
  # which the constraints pick when they are read. The copy that the flow
  # carries was picked after the tree, on estimated wires, and the sign-off
  # picks again on the routed ones, so they are read again here. On r30a the
  # two picks differed by 0.5 ps on the rpt_ready paths.
  uplevel #0 {
    set ::clock_tree_built 1
    source $::env(NCS_FUNC_SDC)
    source $::env(NCS_ROOT)/flow/scan_enable.tcl
    set_propagated_clock [all_clocks]
  }
}
