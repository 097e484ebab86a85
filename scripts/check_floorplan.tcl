# Placed design against the floorplan and scan targets

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc result {ok name value {limit ""}} {
  set verdict [expr {$ok ? "ok" : "FAIL"}]
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-34s %s%s" $verdict $name $value [expr {$limit eq "" ? "" : "  ($limit)"}]]
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# flow settings
set settings {}
foreach file $config_file {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting {name default} {
  return [expr {[dict exists $::settings $name] ? [dict get $::settings $name] : $default}]
}

# outline and bands, with x counted from the core's west edge
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set rebalancer_x [dict get $settings REBALANCER_BAND_X]
set bank_x [dict get $settings BANK_BAND_X]
set bands [list west 0 $rebalancer_x rebalancer $rebalancer_x $bank_x banks $bank_x $core_width]
set band_limit [setting FLOORPLAN_BAND_LIMIT 60.0]
set utilization_range [setting FLOORPLAN_UTILIZATION_RANGE {45.0 55.0}]
result [expr {abs($die_width - 2 * $die_height) < 0.001}] "die aspect" \
  [format "%.3f x %.3f um" $die_width $die_height] "exactly 2:1"

# cell and macro areas, without fill and decap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach {name low high} $bands {
  dict set band_cells $name 0.0
  dict set band_macros $name 0.0
}
proc band_of {x} {
  foreach {name low high} $::bands {
    if {$x - $::core_left < $high} {
      return $name
    }
  }
  return [lindex $::bands end-2]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    foreach {name low high} $bands {
      set left [expr {max([um [$box xMin]], $core_left + $low)}]
      set right [expr {min([um [$box xMax]], $core_left + $high)}]
      if {$right > $left} {
        dict set band_macros $name [expr {[dict get $band_macros $name] + ($right - $left) * [um [$box getDY]]}]
      }
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set band [band_of [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]]
  dict set band_cells $band [expr {[dict get $band_cells $band] + $area}]
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100 * $cell_area / $free_area}]
result [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  "utilization" [format "%.1f %% (cells %.0f um2, free %.0f um2)" $utilization $cell_area $free_area] \
  "[join $utilization_range { to }] %"
foreach {name low high} $bands {
  set free [expr {($high - $low) * $core_height - [dict get $band_macros $name]}]
  set share [expr {100 * [dict get $band_cells $name] / $free}]
  result [expr {$share <= $band_limit}] "utilization, $name band" \
    [format "%.1f %% (x %g to %.1f um, cells %.0f um2)" $share $low $high [dict get $band_cells $name]] \
    "at most $band_limit %"
}

# Macros: orientation, grid and distance from the reshape line. The strip
# is as deep as it takes to bring utilization from 50 to 55 %.
# An outline that is never reshaped keeps its macros out of its east band.
# A derivative in the base's floorplan (FLOORPLAN_BASE_STRIP) has fewer
# cells, so it is held to the line where the base's reshape cuts.
if {[setting RESHAPE_CORE_SITES ""] ne "" && [setting FLOORPLAN_BASE_STRIP 0] == 1} {
  set strip [expr {$core_width - [setting RESHAPE_CORE_SITES 0] * 0.054}]
  set line_name "the base's reshape line"
  set margin_limit 5.0
} elseif {[setting RESHAPE_CORE_SITES ""] ne ""} {
  set strip [expr {$core_width - ($cell_area / 0.55 + $macro_area) / $core_height}]
  set line_name "reshape line"
  set margin_limit 5.0
} else {
  set strip [setting EAST_BAND_WIDTH 0]
  set line_name "east band"
  set margin_limit 0.0
}
set reshape_line [expr {$core_right - $strip}]
set worst_margin 1e9
set site_width 0.054
set m4_pitch 0.048
set bad_orientation {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  set worst_margin [expr {min($worst_margin, $reshape_line - [um [$box xMax]])}]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orientation "[$inst getName] [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  set site_steps [expr {($x - [$core xMin]) / ($site_width * $dbu)}]
  set track_steps [expr {$y / ($m4_pitch * $dbu)}]
  if {abs($site_steps - round($site_steps)) > 1e-6 || abs($track_steps - round($track_steps)) > 1e-6
      || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend off_grid [$inst getName]
  }
}
result [expr {[llength $macros] == 21}] "macros" [llength $macros] "21"
result [expr {$bad_orientation eq {}}] "macro orientation" \
  [expr {$bad_orientation eq {} ? "R0 or MY" : [join $bad_orientation ", "]}]
result [expr {$off_grid eq {}}] "macros on sites and M4 tracks" \
  [expr {$off_grid eq {} ? "all, fixed" : [join $off_grid ", "]}]
result [expr {$worst_margin >= $margin_limit}] "macro margin to $line_name" \
  [format "%.2f um (strip %.2f um, line at x %.2f um)" $worst_margin $strip $reshape_line] "at least $margin_limit um"

# Pins: edge by interface, clock at the southwest corner, nothing north
proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set edge_count {west 0 east 0 south 0 north 0 inside 0}
set misplaced {}
set signal_layers {}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signal_layers $layer 1
  set edge [pin_edge $bterm]
  dict incr edge_count $edge
  set box [$pin getBBox]
  switch -glob $name {
    core_clk - core_rst_n {
      set expected west
      if {[um [$box yMax]] > $core_bottom + 5.0} {
        lappend misplaced "$name not at the southwest corner"
      }
    }
    parse_* { set expected west }
    qm_* {
      set expected east
      lappend east_pins [list [um [$box yMin]] $name $layer]
    }
    apb_* - irq - scan_* {
      set expected south
      if {[um [$box xMax]] > $core_left + $rebalancer_x} {
        lappend misplaced "$name east of the west band"
      }
    }
    default { set expected none }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge, expected $expected"
  }
}
result [expr {$misplaced eq {}}] "pins on their edges" \
  [format "west %d, east %d, south %d, north %d, inside %d" {*}[dict values $edge_count]] \
  [expr {$misplaced eq {} ? "" : [join [lrange $misplaced 0 9] "; "]}]
result [expr {[dict get $edge_count north] == 0}] "pins on the north edge" [dict get $edge_count north] "none"

# east pins at one pitch and on one layer, in their order
set east_pins [lsort -real -index 0 $east_pins]
set pitches {}
for {set i 1} {$i < [llength $east_pins]} {incr i} {
  lappend pitches [format %.3f [expr {[lindex $east_pins $i 0] - [lindex $east_pins $i-1 0]}]]
}
set pitches [lsort -unique $pitches]
set east_layers [lsort -unique [lmap pin $east_pins {lindex $pin 2}]]
result [expr {[llength $pitches] == 1 && [llength $east_layers] == 1}] "east pin pitch" \
  "[join $pitches {, }] um on [join $east_layers {, }]" "one pitch, one layer"

# routing layers: the flow's settings and the supply mesh
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_index [string range $min_layer 1 end]
set max_index [string range $max_layer 1 end]
result [expr {[string is integer -strict $min_index] && $min_index >= 1 && $max_layer eq "M7"}] \
  "signal routing layers" "$min_layer to $max_layer" "within M1 to M7, up to M7"
set high_signal {}
foreach layer [dict keys $signal_layers] {
  if {$layer in {M8 M9 Pad}} {
    lappend high_signal $layer
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in {M8 M9 Pad}} {
      lappend high_signal "[$net getName] [$layer getName]"
      break
    }
  }
}
result [expr {$high_signal eq {}}] "signals above M7" [expr {$high_signal eq {} ? "none" : [join $high_signal ", "]}]
set supply_pin_layers {}
set mesh_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "supply net $net_name" "missing"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set mesh_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set supply_pin_layers [lsort [dict keys $supply_pin_layers]]
result [expr {$supply_pin_layers eq {M8 M9}}] "supply pin layers" [join $supply_pin_layers ", "] "M8 and M9"
result [expr {"M8" in [dict keys $mesh_layers] && "M9" in [dict keys $mesh_layers]}] "supply mesh layers" \
  [join [lsort [dict keys $mesh_layers]] ", "]

# Scan chains, traced from each scan_in port through SI and QN
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Loads and ports reached from a net, through repair buffers and inverters
proc downstream {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 256} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc scan_loads {net} {
  set found {}
  foreach iterm [lindex [downstream $net] 0] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc reaches_port {net port} {
  return [expr {$port in [lindex [downstream $net] 1]}]
}

# Spare flops (spare_*, placed by the floorplan stage with their inputs tied)
# are on no chain: they are counted apart, and a spare that a chain reached
# would make the chains longer than the functional scan flops.
set scan_flops 0
set spare_flops 0
set synchronizers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    lappend synchronizers [$inst getName]
  }
}
set not_synchronizer {}
foreach name $synchronizers {
  set prefix [regsub {[./][^./]+$} $name ""]
  if {![regexp {[./](meta|meta_n|q|sync_n)(\[\d+\])?(\$.*)?$} $name] || $prefix eq $name} {
    lappend not_synchronizer $name
  }
}
result [expr {$not_synchronizer eq {}}] "flops outside the chains" \
  "[llength $synchronizers] synchronizer flops" \
  [expr {$not_synchronizer eq {} ? "" : "not synchronizers: [join [lrange $not_synchronizer 0 4] {, }]"}]

set chained 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$in_bterm eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set expected_port [expr {$chain < 15 ? "core_clk" : "apb_pclk"}]
  set loads [scan_loads [$in_bterm getNet]]
  set length 0
  set ports {}
  set last ""
  while {[llength $loads] == 1} {
    set last [lindex $loads 0]
    dict set ports [clock_port [$last findITerm CLK]] 1
    incr length
    if {$length > $scan_flops} {
      lappend chain_faults "chain $chain loops"
      break
    }
    set loads [scan_loads [[$last findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    lappend chain_faults "chain $chain forks after $length flops"
  }
  if {$last eq ""} {
    lappend chain_faults "chain $chain is empty"
    lappend lengths 0
    continue
  }
  if {[dict keys $ports] ne [list $expected_port]} {
    lappend chain_faults "chain $chain clocked by [join [dict keys $ports] {, }]"
  }
  if {[regexp {[./]meta(_n)?(\[\d+\])?(\$.*)?$} [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer [$last getName]"
  }
  if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  incr chained $length
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 14]
result [expr {[llength $lengths] == 16}] "scan chains" [llength $lengths] "16"
puts "     chain lengths: [join $lengths { }]"
result [expr {[llength $core_lengths] == 15 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "core_clk chain balance" "[tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops" \
  "within one flop"
result [expr {$chained == $scan_flops}] "scan flops on chains" "$chained of $scan_flops"
puts "     spare flops, on no chain: $spare_flops"
result [expr {$chain_faults eq {}}] "chain ends and domains" \
  [expr {$chain_faults eq {} ? "one domain each, ends at scan_out" : [join [lrange $chain_faults 0 5] "; "]}]

puts [expr {$failures == 0 ? "floorplan check passed" : "floorplan check FAILED: $failures item(s)"}]
exit [expr {$failures == 0 ? 0 : 1}]
