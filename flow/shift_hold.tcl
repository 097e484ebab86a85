# Shift-mode hold on the routed wires
#
# The flow repairs hold in the functional mode, where scan_en is 0 and every
# scan input path is off, so the scan hops get no hold repair there. These
# procedures read the shift constraints over the routed database, in a
# session that has read no other SDC, and list the endpoints under a margin.

proc read_shift_constraints {} {
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
}

# Endpoints with hold under the margin at either corner, worst first, as
# pin and slack. A new net has no wires until it is routed, so it reads as
# its pins' load alone.
proc shift_hold_ends {margin} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return [lsort -real -index 1 $ends]
}

proc report_shift_hold {label} {
  set ends [shift_hold_ends $::env(SHIFT_HOLD_MARGIN)]
  puts [format "shift hold: %s, worst %.2f ps, %d endpoints under %s ps" $label [sta::worst_slack -min] \
    [llength $ends] $::env(SHIFT_HOLD_MARGIN)]
  report_checks -path_delay min -group_path_count 5 -format end
  return $ends
}
