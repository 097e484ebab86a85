# Reshape, fourth step: the changed nets are routed again on the global grid

source [file join [file dirname [info script]] common.tcl]

reshape_load [reshape_step_db 3_repair]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edge [[$block getCoreArea] xMax]
set base [reshape_base_cells]

# The base flow's routing settings. Its hook lays the obstructions over the
# macro pins again, so the ones kept in the database are removed first.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
    odb::dbObstruction_destroy $obstruction
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Nets to route again: every net of a cell that was moved, added or
# resized, and every net with wire past the edge, which takes in the nets
# of the moved east pins and every wire that reaches their new places
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $master]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $base $name]} {
    lassign [dict get $base $name] base_master base_x base_y base_orient
    lassign [$inst getLocation] x y
    if {$base_master eq [$master getName] && $x == $base_x && $y == $base_y && $base_orient eq [$inst getOrient]} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set beyond 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[[$wire getBBox] xMax] > $edge} {
    dict set touched [$net getName] $net
    incr beyond
  }
}

# The macros left closer to the edge than the strip depth close a pocket
# on their east side, and wires out of it cross them on M6. Every net with
# wire over such a macro or in its pocket is routed again, so that the
# router can share that layer out anew.
set strip [expr {round([reshape_figure 1_cut strip_depth_um] * $dbu)}]
set pockets {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && $edge - [$box xMax] < $strip} {
    lappend pockets [odb::Rect [$box xMin] [$box yMin] $edge [$box yMax]]
  }
}
set in_pockets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set box [$wire getBBox]
  foreach pocket $pockets {
    if {[$box xMax] > [$pocket xMin] && [$box xMin] < [$pocket xMax] && [$box yMax] > [$pocket yMin] \
      && [$box yMin] < [$pocket yMax]} {
      dict set touched [$net getName] $net
      incr in_pockets
      break
    }
  }
}
puts "reshape: [llength $pockets] macro pockets, $in_pockets more nets routed again there"

log_cmd global_route -start_incremental
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reshape.rpt

puts "reshape: $changed_cells changed cells, [dict size $touched] nets to route again ($beyond for wire past the edge), $destroyed wires removed"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slack "reshape, global route"
set first_route [reshape_corner_slack]

# Repair on the global routes, as the base flow does after its first route
set start [masters_now]
reshape_repair_design
reshape_repair_timing
lassign [changed_since $start] changed added resized
log_cmd global_route -start_incremental
place_only $changed
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reshape_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree "reshape, global route"
report_corner_slack "reshape, global route after repair"

# Congestion left for the detailed router: the gcells over the adjusted
# capacity, as the last congestion report lists them
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
reshape_record 4_grt [concat [list \
  changed_cells $changed_cells \
  rerouted_nets [dict size $touched] \
  nets_past_edge $beyond \
  nets_in_pockets $in_pockets \
  wires_removed $destroyed \
  congested_gcells [congested_gcells $::env(REPORTS_DIR)/congestion_reshape.rpt] \
  added $added \
  resized $resized \
  congested_gcells_after_repair [congested_gcells $::env(REPORTS_DIR)/congestion_reshape_repair.rpt]] \
  [concat {*}[lmap {key value} $first_route {list first_$key $value}]] [reshape_corner_slack]]

log_cmd write_db [reshape_step_db 4_grt]
