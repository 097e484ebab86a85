# SRAM clock pins onto the register tree, then timing repair on the built tree

source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Register leaves of the ungated core tree: every net reached from the tap
# nets through buffers alone that drives a flop's clock pin
set leaves {}
set pending {}
foreach net [$block getNets] {
  if {[string match clk_tap_*_out [$net getName]]} {
    lappend pending $net
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drives_flop 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      set drives_flop 1
    } elseif {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$drives_flop} {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 931 "cts: no register leaves below the quadrant taps"
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf, so that it is a sibling of that
# leaf. A clock pin of 25 fF on a leaf itself slowed the leaf's registers
# and left the macro about 100 ps late.
set pins_of {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_of $inst_name $pin_name
}
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {inst_name pin_names} $pins_of {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_net [lindex $best 0]
  foreach iterm [$leaf_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set feed_net [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set name clk_sram_$index
  set buffer [odb::dbInst_create $block $sram_master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $output_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $output_net
  }

  # just outside the macro edge that holds the pins
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [$sram_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x [expr {$pin_y - [$sram_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s (%s) by %s from %s, beside leaf %s" $inst_name [join $pin_names ", "] \
    $name [$feed_net getName] [$leaf_net getName]]
  incr index
}

# Each SRAM clock gate takes the place of the buffer for its one macro pin,
# just outside the macro edge beside the pin, in the tree's faster cells.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach gate_name $::sram_clock_gates {
  set gate [$block findInst $gate_name]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin $load
    }
  }
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_net [lindex $best 0]
  foreach iterm [$leaf_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set feed_net [[[$iterm getInst] findITerm A] getNet]
    }
  }

  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $feed_net
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $gate setLocation $x [expr {$pin_y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s (%s) by gate %s from %s, beside leaf %s" [$inst getName] [[$pin getMTerm] getName] \
    $gate_name [$feed_net getName] [$leaf_net getName]]
}
global_connect

# The trunk is built by hand, so repair must leave it as it is.
foreach name $::clock_trunk_insts {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $::clock_trunk_nets {
  [$block findNet $name] setDoNotTouch 1
}

# Port budgets move with the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_tree "cts, before repair"
report_corner_slack "cts, before repair"

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree "cts, after repair"
report_corner_slack "cts, after repair"
