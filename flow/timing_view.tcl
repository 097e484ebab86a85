# Parasitics and timing model of the routed block at one corner

source [file join [file dirname [info script]] libraries.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)

read_corner_libraries [dict get {slow SS fast FF} $corner]
read_db $::env(FINAL_ODB)

# ASAP7 has one set of extraction rules, so both corners get the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/rss_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
write_timing_model -cell_name rss $out_dir/rss_$corner.lib

