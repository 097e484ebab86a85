# Spare cells for metal-only changes, placed and fixed before global placement

# The flow sources this file inside a procedure, so what the procedures
# below share is global.
global block dbu core_left site_width row_height cluster_rows flavor cluster_width cluster_height
global rows_at taken windows clock_net clusters column_cells spare_right widest

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cluster contents, one list a row, west to east. The kit has no mux cell,
# so the 2-to-1 mux is the AO22 with one of the inverters on its select.
set cluster_rows {
  {tie TIELOx1 sdff SDFHx1 inv INVx1 inv INVx1 nand2 NAND2x1 nor2 NOR2x1}
  {tie TIELOx1 buf BUFx2 ao21 AO21x1 oa21 OA21x2 ao22 AO22x1 xor2 XOR2x2}
}
set flavor _ASAP7_75t_R

set row_widths {}
foreach cells $cluster_rows {
  set width 0
  foreach {kind master_name} $cells {
    set master [$db findMaster $master_name$flavor]
    if {$master eq "NULL"} {
      utl::error FLW 961 "spares: no master $master_name$flavor"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# The strip that the reshape cuts off the east edge is kept clear, and so
# are the end caps that the cut puts at the new row ends. Rows are already
# cut around the macros' halos. An outline that is never reshaped (no
# RESHAPE_CORE_SITES) takes the core's east edge, where the rows end in
# end caps all the same.
if {[info exists ::env(RESHAPE_CORE_SITES)] && $::env(RESHAPE_CORE_SITES) ne ""} {
  set cut_line [expr {$core_left + $::env(RESHAPE_CORE_SITES) * $site_width}]
} else {
  set cut_line $core_right
}
set end_cap [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]
set spare_right [expr {$cut_line - $end_cap - $site_width}]

# Free site intervals of each row, after taps and end caps
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [expr {min([$box xMax], $spare_right)}] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_intervals {y} {
  set free {}
  if {![dict exists $::rows_at $y]} {
    return $free
  }
  set blocked [expr {[dict exists $::taken $y] ? [lsort -integer -index 0 [dict get $::taken $y]] : {}}]
  foreach row [dict get $::rows_at $y] {
    lassign $row start end
    foreach interval $blocked {
      lassign $interval left right
      if {$right <= $start || $left >= $end} {
        continue
      }
      if {$left > $start} {
        lappend free [list $start $left]
      }
      set start [expr {max($start, $right)}]
    }
    if {$end > $start} {
      lappend free [list $start $end]
    }
  }
  return $free
}

proc overlap {intervals_a intervals_b} {
  set common {}
  foreach a $intervals_a {
    foreach b $intervals_b {
      set left [expr {max([lindex $a 0], [lindex $b 0])}]
      set right [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$right > $left} {
        lappend common [list $left $right]
      }
    }
  }
  return $common
}

# Nearest legal spot for a cluster whose centre is wanted at (x, y): the
# south-west corner on a row and a site, both rows free along the whole
# width. Returns {} if nothing lies within the search window.
proc cluster_spot {x y} {
  set best {}
  set search [expr {round(12.0 * $::dbu)}]
  set rows [expr {[llength $::cluster_rows]}]
  foreach bottom [lsort -integer [dict keys $::rows_at]] {
    set centre_y [expr {$bottom + $rows * $::row_height / 2}]
    if {abs($centre_y - $y) > $search} {
      continue
    }
    set free [free_intervals $bottom]
    for {set level 1} {$level < $rows} {incr level} {
      set free [overlap $free [free_intervals [expr {$bottom + $level * $::row_height}]]]
    }
    foreach interval $free {
      lassign $interval left right
      if {$right - $left < $::cluster_width} {
        continue
      }
      set want [expr {$x - $::cluster_width / 2}]
      set start [expr {min(max($want, $left), $right - $::cluster_width)}]
      set start [expr {$::core_left + $::site_width * int(ceil(double($start - $::core_left) / $::site_width))}]
      if {$start + $::cluster_width > $right} {
        set start [expr {$start - $::site_width}]
      }
      set cost [expr {abs($start + $::cluster_width / 2 - $x) + abs($centre_y - $y)}]
      if {$cost <= $search && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $start $bottom]
      }
    }
  }
  return [lrange $best 1 end]
}

# Cluster centres on a diamond lattice: a point of the standard-cell area
# is then never further than one lattice spacing from a centre, counted
# along the wires. The spacing is the reach target less the distance from a
# cluster's centre to its furthest cell. The windows beside the register
# file and APB logic and beside dispatch and the credit counters get a
# lattice of half the area per point (spacing / sqrt 2).
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set spacing [expr {$reach - ($cluster_width + $cluster_height) / 2}]
set dense_spacing [expr {round($spacing / sqrt(2.0))}]

# Windows found from the macros: both lie in the west band, west of the
# history RAM; the register file and APB logic fill its south part up to
# the top of the south hold file and a little more, dispatch and the credit
# counters the middle between both hold files.
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set history [$inst getBBox] }
    fakeregfile_128x64 { lappend hold_boxes [$inst getBBox] }
  }
}
set hold_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $hold_boxes]
set hold_south [lindex $hold_boxes 0]
set hold_north [lindex $hold_boxes end]
set band_right [$history xMin]
set split_y [expr {[$hold_south yMax] + round(10.0 * $dbu)}]
set windows [list \
  registers [list $core_left $core_bottom $band_right $split_y] \
  dispatch [list $core_left $split_y $band_right [$hold_north yMin]]]

proc in_window {x y} {
  foreach {name box} $::windows {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $name
    }
  }
  return ""
}

proc lattice {step left bottom right top {inside ""}} {
  set points {}
  for {set row 0} {$bottom + $row * $step <= $top} {incr row} {
    set y [expr {$bottom + $row * $step}]
    for {set column [expr {$row % 2}]} {$left + $column * $step <= $right} {incr column 2} {
      set x [expr {$left + $column * $step}]
      if {[in_window $x $y] eq $inside} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set half [expr {$spacing / 2}]
set targets [lattice $spacing [expr {$core_left - $half}] [expr {$core_bottom - $half}] \
  [expr {$spare_right + $spacing}] [expr {$core_top + $spacing}]]
foreach {name box} $windows {
  lassign $box left bottom right top
  set half_dense [expr {$dense_spacing / 2}]
  lappend targets {*}[lattice $dense_spacing [expr {$left + $half_dense}] [expr {$bottom + $half_dense}] \
    $right $top $name]
}

# Placement and wiring of one cluster. Inputs go to the row's tie cell,
# flop clocks to the core clock, and outputs stay open. Gates and ties are
# dont_touch so that repair leaves them, but the flops are not, because
# the tree builder refuses a dont_touch sink.
set clock_net [[$block findBTerm core_clk] getNet]
set clusters {}

proc add_cluster {x y} {
  set spot [cluster_spot $x $y]
  if {$spot eq {}} {
    return 0
  }
  lassign $spot left bottom
  set id [format c%03d [llength $::clusters]]
  set counts {}
  set level 0
  foreach cells $::cluster_rows {
    set row_y [expr {$bottom + $level * $::row_height}]
    foreach row [dict get $::rows_at $row_y] {
      if {$left >= [lindex $row 0] && $left < [lindex $row 1]} {
        set orient [lindex $row 2]
      }
    }
    set tie_net ""
    set cell_x $left
    foreach {kind master_name} $cells {
      set master [[ord::get_db] findMaster $master_name$::flavor]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $::block $master spare_${id}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      if {$kind eq "tie"} {
        set tie_net [odb::dbNet_create $::block spare_${id}_low_$index]
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
      } else {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $::clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "sdff"} {
          $inst setDoNotTouch 1
        }
      }
      dict lappend ::taken $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      incr cell_x [$master getWidth]
    }
    $tie_net setDoNotTouch 1
    incr level
  }
  lappend ::clusters [list $id [expr {$left + $::cluster_width / 2}] [expr {$bottom + $::cluster_height / 2}]]
  return 1
}

# Columns along the reshape line, before the lattice, so that they stand
# flush against it. In the base outline the strip's rows are
# standard-cell area too, but no spare may stand in them, so a point at the
# east core edge is served only from the line. There the cells stand one a
# row, flush against the line, and the column repeats so that the widest
# cell of each type stays within the reach of the edge.
set column_cells {
  tie TIELOx1 xor2 XOR2x2 ao22 AO22x1 sdff SDFHx1 oa21 OA21x2 ao21 AO21x1
  tie TIELOx1 nand2 NAND2x1 nor2 NOR2x1 buf BUFx2 inv INVx1 inv INVx1
}
set widest 0
foreach {kind master_name} $column_cells {
  set widest [expr {max($widest, [[$db findMaster $master_name$flavor] getWidth])}]
}
set edge_reach [expr {$core_right - ($spare_right - $widest / 2)}]
set column_rows [expr {[llength $column_cells] / 2}]
set column_pitch [expr {2 * ($reach - $edge_reach) / $row_height * $row_height}]
if {$column_pitch < $column_rows * $row_height} {
  utl::error FLW 963 "spares: the column along the reshape line needs more rows than its pitch"
}

proc add_column {bottom} {
  set id [format c%03d [llength $::clusters]]
  set counts {}
  set row_y $bottom
  foreach {kind master_name} $::column_cells {
    set master [[ord::get_db] findMaster $master_name$::flavor]
    set width [$master getWidth]
    set left ""
    foreach interval [free_intervals $row_y] {
      lassign $interval start end
      if {$end - $start >= $width && ($left eq "" || $end - $width > $left)} {
        set left [expr {$end - $width}]
      }
    }
    if {$left eq "" || $::spare_right - $left - $width > $::site_width} {
      utl::error FLW 964 [format "spares: no room at the reshape line in the row at %.3f um" \
        [expr {double($row_y) / $::dbu}]]
    }
    set orient [lindex [lindex [dict get $::rows_at $row_y] 0] 2]
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $::block $master spare_${id}_${kind}_$index]
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus FIRM
    if {$kind eq "tie"} {
      if {[info exists tie_net]} {
        $tie_net setDoNotTouch 1
      }
      set tie_net [odb::dbNet_create $::block spare_${id}_low_$index]
      [$inst findITerm L] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $::clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    if {$kind ne "sdff"} {
      $inst setDoNotTouch 1
    }
    dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
    incr row_y $::row_height
  }
  $tie_net setDoNotTouch 1
  lappend ::clusters [list $id [expr {$::spare_right - $::widest / 2}] \
    [expr {$bottom + [llength $::column_cells] / 4 * $::row_height}]]
}

# Columns spread evenly from the south edge to the north edge, no further
# apart than the pitch
set column_height [expr {$column_rows * $row_height}]
set span [expr {$core_top - $core_bottom - $column_height}]
set columns [expr {int(ceil(double($span) / $column_pitch)) + 1}]
for {set column 0} {$column < $columns} {incr column} {
  add_column [expr {$core_bottom + round(double($column) * $span / ($columns - 1) / $row_height) * $row_height}]
}

# Points of the lattice beyond the core's edges come in onto the edge,
# unless a cluster already stands within half a spacing of that spot.
set missed 0
foreach target $targets {
  lassign $target x y
  set x [expr {min(max($x, $core_left), $spare_right)}]
  set y [expr {min(max($y, $core_bottom), $core_top)}]
  set near 0
  foreach cluster $clusters {
    if {abs([lindex $cluster 1] - $x) + abs([lindex $cluster 2] - $y) < $spacing / 2} {
      set near 1
    }
  }
  if {$near} {
    continue
  }
  if {![add_cluster $x $y]} {
    incr missed
  }
}
set lattice_count [expr {[llength $clusters] - $columns}]

# Fill: the point of the rows that lies furthest from every cluster centre
# gets a cluster of its own, until none is further than one spacing. The
# rows are sampled every micron along and every fourth row across.
set samples {}
set step [expr {round(1.0 * $dbu)}]
set levels [lsort -integer [dict keys $rows_at]]
for {set level 0} {$level < [llength $levels]} {incr level 4} {
  set y [lindex $levels $level]
  set centre_y [expr {$y + $row_height / 2}]
  foreach row [dict get $rows_at $y] {
    lassign $row left right
    for {set x $left} {$x <= $right} {incr x $step} {
      set nearest 1e18
      foreach cluster $clusters {
        set distance [expr {abs($x - [lindex $cluster 1]) + abs($centre_y - [lindex $cluster 2])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      lappend samples [list $x $centre_y $nearest]
    }
  }
}

set filled 0
while {1} {
  set worst [lindex [lsort -real -decreasing -index 2 $samples] 0]
  lassign $worst x y distance
  if {$distance <= $spacing} {
    break
  }
  if {![add_cluster $x $y] || [incr filled] > 40} {
    utl::error FLW 962 [format "spares: no cluster fits near %.2f %.2f, %.2f um from the nearest" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
  }
  lassign [lindex $clusters end] id cluster_x cluster_y
  set samples [lmap sample $samples {
    lassign $sample x y nearest
    list $x $y [expr {min($nearest, abs($x - $cluster_x) + abs($y - $cluster_y))}]
  }]
}

set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: lattice %.2f um, dense %.2f um, %d clusters on the lattice (%d points without room), %d to fill" \
  [expr {double($spacing) / $dbu}] [expr {double($dense_spacing) / $dbu}] $lattice_count $missed $filled]
puts [format "spares: %d columns at the reshape line, %.2f um apart, widest cell %.2f um from the east core edge" \
  $columns [expr {double($column_pitch) / $dbu}] [expr {double($edge_reach) / $dbu}]]
puts [format "spares: %d clusters, %.1f um2, worst distance from a sampled point to a cluster centre %.2f um" \
  [llength $clusters] $area [expr {double($distance) / $dbu}]]
