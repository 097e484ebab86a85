# Reshape: slack and electrical limits of the routed variant, on its extraction

source [file join [file dirname [info script]] common.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
source [file join $::eco_dir .. flow final.tcl]

# The extraction is corner-free, so each corner reads the same parasitics.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(CONSTRAINTS_SDC)

report_corner_slack "reshape, final"
set slack [reshape_corner_slack]

# Slew, load and fanout limits, with the scan enable tree free as in shift
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators
reshape_record 6_final [concat $slack [list \
  slew_violations [sta::max_slew_violation_count] \
  capacitance_violations [sta::max_capacitance_violation_count] \
  fanout_violations [sta::max_fanout_violation_count]]]
