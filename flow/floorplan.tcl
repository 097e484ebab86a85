# Outline from the planned cell area, with a die exactly twice as wide as
# tall, or from the rows and sites that a variant sets

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# macro area from the netlist
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The margin is four rows on every side.
set margin [expr {4 * $row_height}]

if {[info exists ::env(OUTLINE_ROWS)] && $::env(OUTLINE_ROWS) ne ""} {
  # An outline given as a slot of the top's floorplan: the core's rows and
  # sites are the variant's settings, and the die adds the margin.
  set rows $::env(OUTLINE_ROWS)
  set sites $::env(OUTLINE_SITES)
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $site_width}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$core_width + 2 * $margin}]
  set core_area_goal [expr {$core_width * $core_height}]
} else {
  set planned_cell_area $::env(CORE_CELL_AREA)
  set target_utilization 0.50
  set core_area_goal [expr {$planned_cell_area / $target_utilization + $macro_area}]

  # An even row count keeps the followpin pattern symmetric, and the core
  # width takes what the 2:1 die leaves.
  set rows [expr {2 * round(sqrt($core_area_goal / 2.0) / $row_height / 2.0)}]
  while {1} {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [expr {2 * $die_height}]
    set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    if {$core_width * $core_height >= $core_area_goal} {
      break
    }
    incr rows 2
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: macros %.1f um2, core goal %.1f um2" $macro_area $core_area_goal]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows, %d sites), %.1f um2" \
  $die_width $die_height $core_width $core_height $rows $sites [expr {$core_width * $core_height}]]
