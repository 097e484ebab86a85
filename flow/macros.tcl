# Macro placement along the data flow: tables west, history mid-die, banks east

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Instances of one master, in the order of their hierarchical names
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 911 "macros: [llength $found] of $master_name, expected $count"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lower-left corner on the site grid in x and on the M4 tracks in y, so that
# the pins, which sit on M4 along one vertical edge, land on tracks.
proc put_macro {name x y orientation} {
  set site_width 0.054
  set track 0.048
  set x [expr {$::macro_origin_x + $site_width * round(($x - $::macro_origin_x) / $site_width)}]
  set y [expr {$track * round($y / $track)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
set ::macro_origin_x $core_left

# Flush with the top edge, rounded down onto the track grid
proc top_y {name} {
  set height [lindex [macro_size $name] 1]
  return [expr {0.048 * floor(($::macro_core_top - $height) / 0.048)}]
}
set ::macro_core_top $core_top
set bottom_y [expr {0.048 * ceil($core_bottom / 0.048)}]

# Tables beside the parser inputs, mirrored so that their pins face east
lassign [macros_of fakeram_256x64 2] table0 table1
set table_x [expr {[info exists ::env(TABLE_X)] ? $::env(TABLE_X) : 8.0}]
put_macro $table0 [expr {$core_left + $table_x}] $bottom_y MY
put_macro $table1 [expr {$core_left + $table_x}] [top_y $table1] MY

# Hold buffer files on the south and north edges, pins facing the lanes
lassign [macros_of fakeregfile_128x64 2] hold0 hold1
set hold_x [expr {[info exists ::env(HOLD_X)] ? $::env(HOLD_X) : 42.0}]
put_macro $hold0 [expr {$core_left + $hold_x}] $bottom_y R0
put_macro $hold1 [expr {$core_left + $hold_x}] [top_y $hold1] R0

# History table against the east side of the rebalancer band, pins facing
# west, centred in height or against the edge that HISTORY_EDGE names
set history [macros_of fakeram_256x128 1]
lassign [macro_size $history] history_width history_height
set history_right [expr {$core_left + $::env(BANK_BAND_X) - 0.5}]
set history_edge [expr {[info exists ::env(HISTORY_EDGE)] ? $::env(HISTORY_EDGE) : "centre"}]
switch $history_edge {
  centre { set history_y [expr {($core_bottom + $core_top - $history_height) / 2}] }
  north { set history_y [top_y $history] }
  south { set history_y $bottom_y }
  default { utl::error FLW 913 "macros: HISTORY_EDGE $history_edge is not centre, north or south" }
}
put_macro $history [expr {$history_right - $history_width}] $history_y R0

# Counter banks: two rows of four pairs, each pair's pins facing a shared
# channel. The reshape strip takes utilization from 50 to 55 % at the frozen
# cell area (17.78 um deep, line at x = 220.90 um from the core's west edge).
# The east end stops 5 um short of that line and 5 um more, because the
# placed design holds about 2 % less cell area than the routed one (no clock
# tree or hold buffers yet), and a check of the placed DEF puts the line
# about 3.5 um further west.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
if {[info exists ::env(EAST_BAND_WIDTH)] && $::env(EAST_BAND_WIDTH) ne ""} {
  # An outline without a reshape strip: the bank rows end where the east
  # band, which the variant sizes from its cells, begins.
  set strip 0.0
  set keepout $::env(EAST_BAND_WIDTH)
} else {
  set strip [expr {$core_width - ($::env(CORE_CELL_AREA) / 0.55 + $macro_area) / $core_height}]
  set keepout [expr {$strip + 5.0 + 5.0}]
}
set banks [macros_of fakeregfile_64x64 16]
set bank_width [lindex [macro_size [lindex $banks 0]] 0]
set bank_start [expr {$history_right + 0.5}]
set bank_end [expr {$core_right - $keepout}]
# Neighbouring pairs stand back to back with a gap of four sites. Rounding
# the pair pitch up to the site grid alone left them 10 nm apart, which
# breaks the M1 to M3 spacing between their obstructions.
set back_gap [expr {4 * 0.054}]
set channel [expr {0.054 * floor(($bank_end - $bank_start - 8 * $bank_width - 3 * $back_gap) / 4 / 0.054) - 0.054}]
if {$channel < 2.0} {
  utl::error FLW 912 "macros: bank channel of $channel um is too narrow"
}
set pair_pitch [expr {0.054 * ceil((2 * $bank_width + $channel + $back_gap) / 0.054)}]
foreach {row first} {south 0 north 8} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set west_bank [lindex $banks [expr {$first + 2 * $pair}]]
    set east_bank [lindex $banks [expr {$first + 2 * $pair + 1}]]
    set x [expr {$bank_start + $pair * $pair_pitch}]
    set y [expr {$row eq "south" ? $bottom_y : [top_y $west_bank]}]
    put_macro $west_bank $x $y MY
    put_macro $east_bank [expr {$x + $bank_width + $channel}] $y R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts [format "macro: %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
}
puts [format "macro: reshape strip %.2f um, bank channel %.3f um, bank rows end at x %.3f um" \
  $strip $channel [expr {$bank_start + 4 * $pair_pitch}]]
