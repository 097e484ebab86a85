# Pins by interface: parser west, queue manager east, registers and scan south

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]

# Ports in bit order, lowest bit first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[scan $port "$name\[%d\]" bit] == 1 && $port eq "$name\[$bit\]"} {
      lappend bits [list $bit $port]
    }
  }
  if {$bits eq {}} {
    utl::error FLW 901 "pins: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Pins at an even pitch along one edge, each centred on a routing track.
# The first pin is snapped once and the rest step by whole tracks, so the
# pitch stays exact.
proc place_edge {ports layer edge start pitch {edge_x 0}} {
  set offset 0.012
  set track 0.048
  set first [expr {round(($start - $offset) / $track)}]
  set step [expr {round($pitch / $track)}]
  set index 0
  foreach port $ports {
    set on_track [expr {$offset + $track * ($first + $index * $step)}]
    switch $edge {
      west  { set location [list 0 $on_track]; set size {0.192 0.024} }
      east  { set location [list $edge_x $on_track]; set size {0.192 0.024} }
      south { set location [list $on_track 0]; set size {0.024 0.192} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return [expr {$offset + $track * ($first + $index * $step)}]
}

# west: clock and reset at the southwest corner, then lane 0, ready, lane 1
set west [concat [port_bits core_clk] [port_bits core_rst_n]]
place_edge $west M4 west [expr {$core_bottom + 0.5}] 0.528

set parser {}
foreach lane {0 1} {
  if {$lane == 1} {
    lappend parser parse_ready
  }
  lappend parser [lindex [port_bits parse_valid] $lane]
  lappend parser {*}[port_bits parse_hash$lane] {*}[port_bits parse_desc$lane]
}
set parser_pitch 0.528
place_edge $parser M4 west [expr {$core_bottom + 3.0}] $parser_pitch

# east: both lanes at one pitch, in bit order, centred on the core so that
# the whole row can move with the edge
set queue_manager {}
foreach lane {0 1} {
  if {$lane == 1} {
    lappend queue_manager qm_link_up
  }
  lappend queue_manager [lindex [port_bits qm_disp_valid] $lane] [lindex [port_bits qm_disp_credit] $lane]
  lappend queue_manager {*}[port_bits qm_disp_word$lane]
  lappend queue_manager [lindex [port_bits qm_retire_valid] $lane] {*}[port_bits qm_retire_tag$lane]
  lappend queue_manager [lindex [port_bits qm_retire_credit] $lane]
}
set east_pitch 0.528
set east_span [expr {([llength $queue_manager] - 1) * $east_pitch}]
place_edge $queue_manager M4 east [expr {($core_bottom + $core_top - $east_span) / 2}] $east_pitch \
  $die_right

# south, west band only: APB, interrupt, then scan with each chain's ends side by side
set south [concat [port_bits apb_pclk] [port_bits apb_presetn] [port_bits apb_psel] \
  [port_bits apb_penable] [port_bits apb_pwrite] [port_bits apb_paddr] [port_bits apb_pwdata] \
  [port_bits apb_prdata] [port_bits apb_pready] [port_bits apb_pslverr] [port_bits irq] \
  [port_bits scan_en] [port_bits scan_mode]]
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  lappend south $scan_in $scan_out
}
# Ten M5 tracks apart, so that the row ends inside the west band
set south_end [place_edge $south M5 south [expr {$core_left + 3.0}] 0.48]
if {$south_end > $core_left + $::env(REBALANCER_BAND_X)} {
  utl::error FLW 903 "pins: south pins reach x $south_end um, past the west band"
}

# nothing may be left for the pin placer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pins: [$bterm getName] has no place"
  }
}
puts [format "pins: west %d, east %d, south %d up to x %.1f um" \
  [expr {[llength $west] + [llength $parser]}] [llength $queue_manager] [llength $south] $south_end]
