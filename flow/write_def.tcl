read_db $::env(NCS_ODB)
write_def $::env(NCS_DEF)
