# Slew of the routed layout, repaired by ECO on the route database
#
# The functional constraints hold scan_en and scan_mode at 0, so the flow's
# slew repair never sees their trees, and sign-off judges their slew all the
# same. Routed, a scan mode net of the 1 GHz base read 396 ps where the
# estimates at placement had it under 256 (runs fast_c and fast_d). This
# step extracts the routed wires as the final report does, frees both
# ports, repairs slew, and routes the changed nets again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set test_ports [get_ports {scan_en scan_mode}]

# pins over their slew limit on the routed wires, with the test ports free
define_process_corner -ext_model_index 0 X
proc slew_violations {label} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set count [sta::max_slew_violation_count]
  puts "slew eco: $label, $count pins over their slew limit with scan_en and scan_mode free"
  report_check_types -max_slew -violators
  return $count
}

unset_case_analysis $test_ports
set before [slew_violations "routed"]

# repair on those parasitics; the cells that it adds or resizes are placed
# with every other cell locked
set start [master_names]
remove_fillers
repair_design_helper
place_and_route_changed $start "slew eco"

# The step stops on any pin that is still over its limit.
set after [slew_violations "after the ECO"]
set_case_analysis 0 $test_ports
if {$after > 0} {
  utl::error FLW 962 "slew eco: $after pins still over their slew limit"
}
puts "slew eco: $before pins over before, $after after"

orfs_write_db $::env(RESULTS_DIR)/5_4_slew_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
