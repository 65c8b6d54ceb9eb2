set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# LIBRARIES
# The RVT sequential library comes first, so it sets the units and the flops' flavor.
read_liberty $libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
}
read_liberty $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $libraries/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $libraries/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# Flops are RVT plain D flops that have a scan twin (SDFH), so DFFHQx4, the
# low-side flops, latches and the scan flops themselves stay out until scan
# insertion. The tiny xp cells are barred as in the layout flow. Of the clock
# gates only the LVT ICGx2 stays free, for the gates that synthesis infers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFL* DFFASRHQN* DHL* DLL* SDF*
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *DFF*_ASAP7_75t_L *DFF*_ASAP7_75t_SL
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# REGISTERS
# Until the outline is frozen, registers pair by name with the RTL and keep
# their polarity, constant and equal ones included, so that the equivalence
# and structure checks can follow them. SRAMs stay even where a unit does not
# use them yet.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
set_thread_count $::env(SYNTH_THREADS)
set rtl_options [list -top $::env(SYNTH_TOP) -library_dir $::env(SYNTH_RTL_DIR)]
if {$::env(SYNTH_LANES) ne ""} {
  lappend rtl_options -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# Every enable shared by four register bits or more gets a clock gate in
# place of its hold multiplexers. The gate's test enable is tied low here and
# joined to scan_en when the flops are swapped for scan flops.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_checks.txt
write_netlist $out_dir/synth.v
