# Reshape, first step: the east strip is cut off the routed base database

source [file join [file dirname [info script]] common.tcl]

reshape_load $::env(RESHAPE_BASE_ODB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# base instances, for the moved count and the register comparison later on
set file [open [file join $::reshape_dir base_cells.txt] w]
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $file

# Fill and decap are placed again after routing.
remove_fillers

# Strip depth. The cut keeps the released reshaped core, RESHAPE_CORE_SITES
# sites from the west edge, because chip integration plans on that outline.
# It was set at release 1.0 as the widest width on the site grid at which
# the standard-cell area, taps included, over the core less the macros
# reaches 55 %. Spare cells and later repair only add cell area, so the
# utilization after the cut must still be at least 55 %, and the width
# that the rule would give now is recorded beside it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set target_utilization 0.55
set exact_width [expr {($cell_area / $target_utilization + $macro_area) / $core_height}]
set sites $::env(RESHAPE_CORE_SITES)
set new_core_width [expr {double($sites * $site_width) / $dbu}]
set strip [expr {$core_width - $new_core_width}]
set strip_dbu [expr {[$core dx] - $sites * $site_width}]
set edge [expr {[$core xMin] + $sites * $site_width}]
set utilization_before [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set utilization_after [expr {$cell_area / ($new_core_width * $core_height - $macro_area)}]
if {$utilization_after < $target_utilization || $strip_dbu <= 0} {
  utl::error FLW 951 "reshape: the strip of $strip um leaves utilization at $utilization_after, under $target_utilization"
}

# Every macro, with its halo, must stay clear of the strip.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set reach [expr {[[$inst getBBox] xMax] + round($halo_x * $dbu)}]
  if {$reach > $edge} {
    utl::error FLW 952 [format "reshape: macro %s reaches x = %.3f um with its halo, past the new edge at %.3f um" \
      [$inst getName] [expr {double($reach) / $dbu}] [expr {double($edge) / $dbu}]]
  }
}

set die_right [expr {[$die xMax] - $strip_dbu}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] $die_right [$die yMax]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] $edge [$core yMax]]

reshape_record 1_cut [list \
  cell_area_um2 [format %.3f $cell_area] \
  macro_area_um2 [format %.3f $macro_area] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  rule_width_um [format %.4f $exact_width] \
  new_core_width_um [format %.3f $new_core_width] \
  strip_depth_um [format %.3f $strip] \
  edge_x_um [format %.3f [expr {double($edge) / $dbu}]] \
  die_um [format "%.3f x %.3f" [expr {double($die_right - [$die xMin]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  core_um [format "%.3f x %.3f" $new_core_width $core_height] \
  utilization_before_pct [format %.2f [expr {100 * $utilization_before}]] \
  utilization_after_pct [format %.2f [expr {100 * $utilization_after}]]]

# Rows end at the new edge, whole sites only.
set cut_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $edge} {
    continue
  }
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_site [$row getSite]
  odb::dbRow_destroy $row
  if {$x >= $edge} {
    continue
  }
  set count [expr {($edge - $x) / $spacing}]
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $count $spacing
  lappend cut_rows [list $name $y $orient]
}
puts "reshape: [llength $cut_rows] rows cut at the new edge"

# Taps in the strip go, and every cut row gets a tap as its end cap, as
# the tap step placed them at every row end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set removed_taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] xMax] > $edge} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
foreach row $cut_rows {
  lassign $row name y orient
  set tap [odb::dbInst_create $block $tap_master PHY_EDGE_${name}_Right_reshape]
  $tap setOrient $orient
  $tap setLocation [expr {$edge - [$tap_master getWidth]}] $y
  $tap setPlacementStatus LOCKED
}
puts "reshape: $removed_taps taps removed, [llength $cut_rows] end caps placed"

# Supply grid: shapes and vias past the edge go, horizontal rails and
# straps are cut at the edge, and a vertical strap that crosses it goes
# whole. A via array along a rail is replaced by a shorter array with the
# same cut positions.
set shortened_vias {}
set counts {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $edge} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {[$box xMin] >= $edge || $via eq "NULL" || ![$via hasParams]} {
          odb::dbSBox_destroy $box
          dict incr counts vias_removed
          continue
        }
        set params [$via getViaParams]
        set cut [$params getXCutSize]
        set space [$params getXCutSpacing]
        set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
        set columns [expr {($edge - [$box xMin] - 2 * $enclosure + $space) / ($cut + $space)}]
        lassign [$box getViaXY] via_x via_y
        set x_min [$box xMin]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if {$columns < 1} {
          dict incr counts vias_removed
          continue
        }
        set key [list [$via getName] $columns]
        if {![dict exists $shortened_vias $key]} {
          set short [odb::dbVia_create $block [$via getName]_c$columns]
          $short setViaGenerateRule [$via getViaGenerateRule]
          $params setNumCutCols $columns
          $short setViaParams $params
          dict set shortened_vias $key $short
        }
        set width [expr {$columns * $cut + ($columns - 1) * $space + 2 * $enclosure}]
        odb::dbSBox_create $swire [dict get $shortened_vias $key] [expr {$x_min + $width / 2}] $via_y $shape
        dict incr counts vias_shortened
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box yMax]] x_min y_min y_max
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      odb::dbSBox_destroy $box
      if {$x_min >= $edge || !$horizontal} {
        dict incr counts wires_removed
        continue
      }
      odb::dbSBox_create $swire $layer $x_min $y_min $edge $y_max $shape
      dict incr counts wires_shortened
    }
  }

  # supply pins on the M8 and M9 straps
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] <= $edge} {
        continue
      }
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box yMax]] x_min y_min y_max
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      odb::dbBox_destroy $box
      if {$x_min < $edge && $horizontal} {
        odb::dbBox_create $bpin $layer $x_min $y_min $edge $y_max
        dict incr counts pins_shortened
      } else {
        dict incr counts pins_removed
      }
    }
  }
}
puts "reshape: supply grid $counts"

# East pins move west with the edge. Pins on the other edges stay.
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax]} {
        continue
      }
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$x_min - $strip_dbu}] $y_min [expr {$x_max - $strip_dbu}] $y_max
      incr moved_pins
    }
  }
}
puts "reshape: $moved_pins east pins moved by $strip um"

# Tracks end at the new die edge.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns_x {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lassign [$grid getGridPatternX $i] origin count step
    lappend patterns_x [list $origin [expr {min($count, ($die_right - $origin) / $step + 1)}] $step]
  }
  set patterns_y {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend patterns_y [$grid getGridPatternY $i]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}

log_cmd write_db [reshape_step_db 1_cut]
