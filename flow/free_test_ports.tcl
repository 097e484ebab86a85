# Design repair with the test ports free of their case analysis
#
# The functional constraints hold scan_en and scan_mode at 0, so design
# repair (slew, capacitance, fanout) never sees the trees that they drive,
# while sign-off judges those trees all the same. This hook wraps the flow's
# design repair: the two ports are freed for it and held at 0 again after
# it, so that timing repair still works in the functional mode. It is
# sourced before design repair at placement (PRE_RESIZE_TCL) and at global
# route (flow/global_route.tcl, with FREE_TEST_PORTS_IN_REPAIR). The flow
# sources hooks inside a procedure; a procedure defined here is global.

if {[info procs repair_design_functional] eq ""} {
  rename repair_design_helper repair_design_functional
  proc repair_design_helper {} {
    set ports [get_ports {scan_en scan_mode}]
    if {[llength $ports] != 2} {
      utl::error FLW 971 "free test ports: scan_en or scan_mode missing"
    }
    unset_case_analysis $ports
    puts "free test ports: design repair with scan_en and scan_mode free, [sta::max_slew_violation_count] slew violations before"
    repair_design_functional
    puts "free test ports: [sta::max_slew_violation_count] slew violations after"
    set_case_analysis 0 $ports
  }
}
