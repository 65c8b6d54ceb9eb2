source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(VIEWS_DEF)
