# Reshape, second step: the cells of the strip are placed west of the new edge

source [file join [file dirname [info script]] common.tcl]

reshape_load [reshape_step_db 1_cut]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edge [[$block getCoreArea] xMax]

# Cells to move: those past the edge, and those under a new end cap
set end_caps {}
foreach inst [$block getInsts] {
  if {[string match PHY_EDGE_*_Right_reshape [$inst getName]]} {
    dict set end_caps [lindex [$inst getLocation] 1] [[$inst getBBox] xMin]
  }
}
set movers {}
set is_mover {}
set staying {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  set under_cap [expr {[dict exists $end_caps $y] && [$box xMax] > [dict get $end_caps $y]}]
  if {[$master getType] ne "CORE_WELLTAP" && ([$box xMax] > $edge || $under_cap)} {
    lappend movers $inst
    dict set is_mover [$inst getName] 1
  } else {
    lappend staying [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
}

# Each mover gets a spot in the nearest bin of rows (100 sites by 10 rows)
# that can still take it below 85 % utilization, east-most cells first, so
# that the cells at the queue manager's pins stay closest to them. Pushed
# against the edge alone, the strip filled the last 23 um to the brim.
set limit 0.85
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin_width [expr {100 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set bin_height [expr {10 * $row_height}]
set core [$block getCoreArea]
set columns [expr {([$core dx] + $bin_width - 1) / $bin_width}]
set bin_rows [expr {([$core dy] + $bin_height - 1) / $bin_height}]
array set space {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $bin_rows} {incr j} {
    set space($i,$j) 0.0
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set j [expr {([$box yMin] - [$core yMin]) / $bin_height}]
  for {set i [expr {([$box xMin] - [$core xMin]) / $bin_width}]} {$i < $columns} {incr i} {
    set left [expr {max([$box xMin], [$core xMin] + $i * $bin_width)}]
    set right [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin_width)}]
    if {$right <= $left} {
      break
    }
    set space($i,$j) [expr {$space($i,$j) + $limit * ($right - $left) * [$box dy]}]
  }
}
foreach entry $staying {
  lassign $entry x y area
  set i [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin_width))}]
  set j [expr {min($bin_rows - 1, max(0, ($y - [$core yMin]) / $bin_height))}]
  set space($i,$j) [expr {$space($i,$j) - $area}]
}

# A bin behind a macro, seen from where a mover wants to be, costs the way
# around the macro and 50 um more. Wires between the two sides of a bank
# can cross it on M6 alone, and by plain distance 484 nets were torn across
# the last south bank (69 in the base), which the router could not fit.
set wall_price [expr {50 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
proc walls_at {macros y price} {
  set walls {}
  foreach macro $macros {
    lassign $macro left right bottom top
    if {$y > $bottom && $y < $top} {
      lappend walls [list $left $right [expr {2 * min($y - $bottom, $top - $y) + $price}]]
    }
  }
  return $walls
}
array set bin_walls {}
foreach key [array names space] {
  lassign [split $key ,] i j
  set bin_walls($key) [walls_at $macros [expr {[$core yMin] + $j * $bin_height + $bin_height / 2}] $wall_price]
}

set order {}
foreach inst $movers {
  lappend order [list [lindex [$inst getLocation] 0] $inst]
}
set farthest 0
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  set want_x [expr {min($x, $edge - [$master getWidth]) + [$master getWidth] / 2}]
  set want_y [expr {$y + [$master getHeight] / 2}]
  set want_walls [walls_at $macros $want_y $wall_price]
  set best ""
  foreach key [array names space] {
    if {$space($key) < $area} {
      continue
    }
    lassign [split $key ,] i j
    set center_x [expr {[$core xMin] + $i * $bin_width + $bin_width / 2}]
    set center_y [expr {[$core yMin] + $j * $bin_height + $bin_height / 2}]
    set distance [expr {abs($center_x - $want_x) + abs($center_y - $want_y)}]
    foreach wall [concat $want_walls $bin_walls($key)] {
      lassign $wall left right detour
      if {min($center_x, $want_x) < $left && max($center_x, $want_x) > $right} {
        set distance [expr {$distance + $detour}]
      }
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $i $j]
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "reshape: no room for [$inst getName] west of the edge"
  }
  lassign $best distance i j
  set space($i,$j) [expr {$space($i,$j) - $area}]
  set left [expr {[$core xMin] + $i * $bin_width}]
  set bottom [expr {[$core yMin] + $j * $bin_height}]
  set target_x [expr {min(max(round($want_x) - [$master getWidth] / 2, $left), $left + $bin_width - [$master getWidth])}]
  set target_y [expr {min(max(round($want_y) - $row_height / 2, $bottom), $bottom + $bin_height - $row_height)}]
  set target_y [expr {[$core yMin] + ($target_y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation [expr {min($target_x, $edge - [$master getWidth])}] $target_y
  $inst setPlacementStatus PLACED
  set farthest [expr {max($farthest, $edge - $left)}]
}
set depth $farthest
puts [format "reshape: movers spread up to %.1f um west of the edge" [expr {double($depth) / $dbu}]]

# Everything else is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_mover [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Moved share of the standard cells, against their base places
set base [reshape_base_cells]
set cells 0
set moved 0
set total_distance 0.0
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $base [$inst getName]]} {
    continue
  }
  incr cells
  lassign [dict get $base [$inst getName]] base_master base_x base_y
  lassign [$inst getLocation] x y
  if {$x != $base_x || $y != $base_y} {
    incr moved
    set distance [expr {double(abs($x - $base_x) + abs($y - $base_y)) / $dbu}]
    set total_distance [expr {$total_distance + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
set share [expr {100.0 * $moved / $cells}]
reshape_record 2_place [list \
  spread_depth_um [format %.1f [expr {double($depth) / $dbu}]] \
  movers [llength $movers] \
  cells $cells \
  moved $moved \
  moved_pct [format %.2f $share] \
  mean_move_um [format %.2f [expr {$moved ? $total_distance / $moved : 0}]] \
  max_move_um [format %.2f $farthest]]
if {$share > 20.0} {
  utl::error FLW 953 [format "reshape: %.2f %% of the standard cells moved, more than 20 %%" $share]
}

log_cmd write_db [reshape_step_db 2_place]
