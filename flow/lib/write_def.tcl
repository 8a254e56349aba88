# ----------------------------------------------------------------------
# write_def.tcl  DEF of a database for the layout image
# ----------------------------------------------------------------------

read_db $::env(REOC_DB)
write_def $::env(REOC_DEF)
