# ==============================================================================
# write_def.tcl  Database of a layout stage written as DEF
# ==============================================================================

read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
