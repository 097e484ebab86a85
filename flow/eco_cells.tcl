# Cells that an ECO on the routed database added or resized: placed with
# every other cell locked, their nets routed again, and the rows filled

proc master_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# start: instance names and masters from master_names before the edits;
# label names the step in messages and in its report files
proc place_and_route_changed {start label} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net of a changed cell is routed again.
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set stem [string map {" " _} $label]
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  puts "$label: [dict size $changed] cells added or resized"

  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_4_${stem}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 982 "$label: nets left unrouted"
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return [dict size $changed]
}
