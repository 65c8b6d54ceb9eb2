set here [file dirname [info script]]
source $here/libraries.tcl
source $here/design.tcl

# CONSTRAINTS OF ONE MODE
# The port delays count from the mean clock arrival at the registers, which
# the constraints measure on the built tree. write_sdc gives them as numbers
# against a reference register, so the file needs nothing of this machine.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -digits 6 $::env(VIEWS_SDC)
