# Release 1.2 functional patch, second step: detailed route of the touched
# nets along their global routes, written as the variant's 6_1_fill.odb
#
# The router is given the base flow's layers. Below the top layer of every
# net it would route most of the design again (DRT-9675), so the patch's
# layers are set on the global routes alone.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/functional_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# A pin without an access point on a net that the patch left alone stops
# the router. The router's own hook names those nets; they lose their
# wires too, and the route starts again.
source $::env(ROUTE_ACCESS_TCL)
set drc_report $::env(REPORTS_DIR)/functional_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 -drc_report_iter_step 5]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    break
  }
  set nets [nets_without_access $message]
  if {$attempt >= 3 || [llength $nets] == 0} {
    error $message
  }
  puts "functional: [llength $nets] nets without pin access, their wires removed: $nets"
  log_cmd global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental
}

# Antenna repair would add diodes, which a metal-only change cannot, so a
# violation stops the step.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/functional_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 970 "functional: nets left unrouted"
}
if {![file exists $drc_report]} {
  utl::error FLW 971 "functional: the router wrote no report of its violations"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "functional: route violations=$violations antenna_nets=$antennas"
if {$violations > 0} {
  utl::error FLW 972 "functional: $violations router violations left, listed in $drc_report"
}
if {$antennas > 0} {
  utl::error FLW 973 "functional: $antennas nets break the antenna rule"
}
# The step stops if shift-mode hold is short of zero on the routed wires.
source [file join [file dirname [info script]] .. flow shift_hold.tcl]
read_shift_constraints
report_shift_hold "patched and routed"
set shift_worst [sta::worst_slack -min]
if {$shift_worst < 0} {
  utl::error FLW 983 "functional: shift-mode hold $shift_worst ps after routing"
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
