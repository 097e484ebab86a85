# Reshape, fifth step: detailed route, fill and the checks of the result

source [file join [file dirname [info script]] common.tcl]

reshape_load [reshape_step_db 4_grt]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Detailed route with the base flow's settings, antenna repair included.
# A pin without an access point on a net that the reshape left alone stops
# the router. The router's own hook names those nets; they lose their
# wires too, and the route starts again.
source $::env(ROUTE_ACCESS_TCL)
set drc_report $::env(REPORTS_DIR)/reshape_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -drc_report_iter_step 5]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    break
  }
  set nets [nets_without_access $message]
  if {$attempt >= 3 || [llength $nets] == 0} {
    error $message
  }
  puts "reshape: [llength $nets] nets without pin access, their wires removed: $nets"
  log_cmd global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd global_route -end_incremental
}
set antenna_rounds 0
while {$antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
  log_cmd detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/reshape_antennas.log
if {![design_is_routed]} {
  utl::error FLW 955 "reshape: nets left unrouted"
}
log_cmd write_db [reshape_step_db 5_route]

# Violations that the router left, by its own report. The step stops on
# any, with the routed database kept for a look.
if {![file exists $drc_report]} {
  utl::error FLW 956 "reshape: the router wrote no report of its violations"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$violations > 0} {
  utl::error FLW 957 "reshape: $violations router violations left, listed in $drc_report"
}

# fill as the base flow places it, and supply pins of every new cell
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Each supply net in one piece, every rail fed
foreach net_name {VDD VSS} {
  log_cmd check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/reshape_grid_$net_name.rpt
}

# Cells against the base: moved, added, resized and removed
set base [reshape_base_cells]
set moved 0
set added 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  dict set present $name 1
  lassign [dict get $base $name] base_master base_x base_y
  lassign [$inst getLocation] x y
  if {$x != $base_x || $y != $base_y} {
    incr moved
  }
  if {$base_master ne [$master getName]} {
    incr resized
  }
}
set base_cells 0
dict for {name cell} $base {
  if {![[[ord::get_db] findMaster [lindex $cell 0]] isBlock]} {
    incr base_cells
  }
}
set removed [expr {$base_cells - [dict size $present]}]

# Register copies: every register of the reshape against the base's
set base_registers {}
dict for {name cell} $base {
  if {[regexp {^(DFF|SDF|ICG)} [lindex $cell 0]]} {
    dict set base_registers $name 1
  }
}
set copies {}
set registers 0
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  incr registers
  if {[dict exists $base_registers [$inst getName]]} {
    dict unset base_registers [$inst getName]
  } else {
    lappend copies [$inst getName]
  }
}
set file [open $::env(REPORTS_DIR)/reshape_register_copies.txt w]
puts $file "registers: $registers in the reshape, [expr {$registers - [llength $copies] + [dict size $base_registers]}] in the base"
if {[llength $copies] == 0} {
  puts $file "copied registers: none"
} else {
  puts $file "copied registers: [llength $copies]"
  foreach name [lsort $copies] {
    puts $file "  $name"
  }
}
if {[dict size $base_registers] > 0} {
  puts $file "registers of the base missing here: [dict size $base_registers]"
  foreach name [lsort [dict keys $base_registers]] {
    puts $file "  $name"
  }
}
close $file

reshape_record 5_route [list \
  drc_violations $violations \
  moved $moved \
  moved_pct [format %.2f [expr {100.0 * $moved / $base_cells}]] \
  added $added \
  resized $resized \
  removed $removed \
  antenna_rounds $antenna_rounds \
  register_copies [llength $copies] \
  registers_missing [dict size $base_registers]]

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
