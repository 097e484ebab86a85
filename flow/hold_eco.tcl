# Hold of the routed layout, repaired by ECO on the route database
#
# The flow repairs hold after global routing on the router's estimates, to
# the margin HOLD_SLACK_MARGIN. Detailed routing then changes the wires, and
# in the compact outline's first layout (run compact_a) the worst hold path
# from an input, scan_in[9] into a scan input of bank 5's write data, fell
# from the margin to +0.7 ps at the fast corner in the flow's final report
# (+2.6 ps at sign-off), which would ask the top for a minimum input delay.
# This step extracts the routed wires as the final report does and puts a
# buffer in front of each endpoint of a path from an input whose hold is
# under the margin, one at a time, until every such path has the margin.
# The flow's own hold repair was tried here first (run compact_b): it
# reached the margin but added 1,427 buffers for 15 endpoints. The new
# cells are placed with every other cell locked, their nets routed again,
# and the rows filled.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc worst_hold {label} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set worst [sta::worst_slack -min]
  puts [format "hold eco: %s, worst hold %.2f ps, margin %s ps" $label $worst $::env(HOLD_SLACK_MARGIN)]
  report_checks -path_delay min -group_path_count 5 -format end
  return $worst
}

set start [master_names]
set before [worst_hold "routed"]

# Endpoints of paths from the inputs (clocks aside) with hold under the
# margin, worst first, with their slack
proc short_input_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return [lsort -real -index 1 $ends]
}

remove_fillers
set margin $::env(HOLD_SLACK_MARGIN)
set buffer_master BUFx2_ASAP7_75t_R
set index 0
for {set round 0} {$round < 8} {incr round} {
  set ends [short_input_ends $margin]
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    lassign $end pin slack
    set name hold_eco_$index
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
    puts [format "hold eco: round %d, %s at %.2f ps, buffer %s" $round $pin $slack $name]
    incr index
  }
  # The routed wires keep their extraction; a new net has none until it is
  # routed, so the next round reads it as its pins' load alone.
}
set ends [short_input_ends $margin]
if {[llength $ends] > 0} {
  utl::error FLW 973 "hold eco: [llength $ends] input paths still under $margin ps after 8 rounds"
}
place_and_route_changed $start "hold eco"

# The step stops if hold is still short of zero on the routed wires.
set after [worst_hold "after the ECO"]
if {$after < 0} {
  utl::error FLW 972 "hold eco: worst hold $after ps after the ECO"
}
puts [format "hold eco: worst hold %.2f ps before, %.2f ps after" $before $after]

orfs_write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
