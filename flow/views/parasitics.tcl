set here [file dirname [info script]]
source $here/libraries.tcl
source $here/layout.tcl

# EXTRACTION
# The platform's rules hold one model, which serves the slow and the fast
# corner alike, so this one extraction is written as both the max and the min
# file. The via resistances come from the platform's RC settings, since the
# technology LEF has none.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
