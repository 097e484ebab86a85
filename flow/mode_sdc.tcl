# One mode's constraints as read on the routed block, for hand-off

source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries SS
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(OUT_SDC)
