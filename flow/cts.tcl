# Clock trunk and H-tree from the southwest pin to four quadrant taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set center_x [expr {($core_left + $core_right) / 2}]
set center_y [expr {($core_bottom + $core_top) / 2}]

set_wire_rc -clock -layer M5

# Moves a point that falls on a macro, or within 2 um of one, to the
# nearest side of that macro, so that the buffer sits in free rows.
proc clear_of_macros {x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap 2.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - $gap}]
    set right [expr {double([$box xMax]) / $dbu + $gap}]
    set bottom [expr {double([$box yMin]) / $dbu - $gap}]
    set top [expr {double([$box yMax]) / $dbu + $gap}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# One buffer of the trunk or H-tree, centred on a point and held there
proc clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_insts $name
  lappend ::clock_trunk_nets [$output_net getName]
  return $output_net
}

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root_master [$db findMaster BUFx24_ASAP7_75t_L]
set ::clock_trunk_insts {}
set ::clock_trunk_nets {}

set clock_net [[$block findBTerm core_clk] getNet]

# The SRAM clock pins come off the net for the build, because the tree
# builder would give the macros a tree of their own that clocks them well
# before the registers. They are hung on the register tree afterwards
# (cts_repair.tcl).
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# A clock gate that drives a macro pin stands in for that macro's buffer,
# so it comes off the net as well and is hung on the register tree with the
# macros.
set ::sram_clock_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend ::sram_clock_gates [$inst getName]
      $iterm disconnect
      break
    }
  }
}
set sinks [$clock_net getITerms]

# Trunk: a staircase from the pin to the core centre, one buffer about
# every 95 um of Manhattan distance
set start_x [expr {$core_left + 2.0}]
set start_y [expr {$core_bottom + 1.0}]
set trunk_net [clock_buffer clk_trunk_0 $trunk_master $clock_net $start_x $start_y]
set reach [expr {abs($center_x - $start_x) + abs($center_y - $start_y)}]
set hops [expr {int(ceil($reach / 95.0))}]
for {set hop 1} {$hop < $hops} {incr hop} {
  set share [expr {double($hop) / $hops}]
  set trunk_net [clock_buffer clk_trunk_$hop $trunk_master $trunk_net \
    [expr {$start_x + $share * ($center_x - $start_x)}] [expr {$start_y + $share * ($center_y - $start_y)}]]
}

# H-tree: root at the centre, arms at the quadrant centres in x, taps at the
# quadrant centres
set root_net [clock_buffer clk_h_root $root_master $trunk_net $center_x $center_y]
set arm_x(west) [expr {$core_left + ($core_right - $core_left) / 4}]
set arm_x(east) [expr {$core_right - ($core_right - $core_left) / 4}]
set tap_y(south) [expr {$core_bottom + ($core_top - $core_bottom) / 4}]
set tap_y(north) [expr {$core_top - ($core_top - $core_bottom) / 4}]
set tap_nets {}
foreach side {west east} {
  set arm_net($side) [clock_buffer clk_h_$side $trunk_master $root_net $arm_x($side) $center_y]
  foreach half {south north} {
    set tap_net($half$side) [clock_buffer clk_tap_${half}$side $trunk_master $arm_net($side) \
      $arm_x($side) $tap_y($half)]
    lappend tap_nets [$tap_net($half$side) getName]
  }
}

# Sinks to the tap of their quadrant. Clock gates go on the arm of their
# side instead, behind one small buffer: the buffer, the gate and the tree
# below it take about as long as a tap and a quadrant tree, so gated
# registers stay in step with the rest. Without the buffer they were about
# 20 ps early after routing.
set gate_master [$db findMaster BUFx4_ASAP7_75t_L]
set moved {southwest 0 northwest 0 southeast 0 northeast 0 west 0 east 0}

# With many register gates (GATE_TAPS), each quadrant's gates of up to 40
# registers share a tap of their own on the arm, 4 um north of the register
# tap, and the tree builder gives that tap a tree to its gates. The gate's
# own delay then stands in for the levels that the larger register tree
# has. Larger gates keep their buffer on the arm.
set gate_taps [expr {[info exists ::env(GATE_TAPS)] && $::env(GATE_TAPS) eq "1"}]
if {$gate_taps} {
  foreach side {west east} {
    foreach half {south north} {
      set gate_tap_net($half$side) [clock_buffer clk_gate_tap_${half}$side $trunk_master $arm_net($side) \
        $arm_x($side) [expr {$tap_y($half) + 4.0}]]
      lappend tap_nets [$gate_tap_net($half$side) getName]
    }
  }
}

foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set quadrant [expr {$y < $center_y ? "south" : "north"}][expr {$x < $center_x ? "west" : "east"}]
  $iterm disconnect
  if {$gate_taps && [string match ICG* [[[$iterm getInst] getMaster] getName]] &&
      [llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] <= 41} {
    $iterm connect $gate_tap_net($quadrant)
    dict incr moved $quadrant
  } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set side [expr {$x < $center_x ? "west" : "east"}]
    set gate_net [clock_buffer clk_gate_[dict get $moved $side]_$side $gate_master $arm_net($side) $x $y]
    $iterm connect $gate_net
    dict incr moved $side
  } else {
    $iterm connect $tap_net($quadrant)
    dict incr moved $quadrant
  }
}
global_connect

# The tap nets are where the tree builder starts, and the nets into the
# gates are short, so neither belongs to the trunk.
set ::clock_trunk_nets [lsearch -all -inline -not -regexp $::clock_trunk_nets {^clk_(tap|gate)_}]

foreach name $::clock_trunk_insts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "cts: %-18s %-20s at %7.2f %7.2f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "cts: sinks by quadrant $moved, [llength $::sram_clock_pins] SRAM clock pins held back"
if {[llength $::sram_clock_gates] > 0} {
  puts "cts: [llength $::sram_clock_gates] SRAM clock gates held back"
}

# Trunk wires on M6 and M7. The command that binds a net to layers is the
# router's own, so it comes from a hook outside the flow.
if {[info exists ::env(CLOCK_TRUNK_LAYERS_TCL)] && $::env(CLOCK_TRUNK_LAYERS_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_LAYERS_TCL)
}

# Below the taps the tree builder works on each tap net, on both clock
# gates' outputs (unlisted, their registers would get no tree) and on the
# APB clock.
# With gate taps, a gate of up to 40 registers drives them itself, at a
# drive chosen by their count, because a tree below it adds two or three
# levels to a branch that already has the gate's. Above 40 the clock slew
# at the registers passed 60 ps at typical.
set gate_drives {12 ICGx2 20 ICGx3 32 ICGx4 40 ICGx8DC}
set gated_nets {}
set sized_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $::sram_clock_gates [$inst getName]] >= 0} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [expr {[llength [$gated_net getITerms]] - 1}]
  if {$gate_taps && $loads <= 40} {
    foreach {limit drive} $gate_drives {
      if {$loads <= $limit} {
        $inst swapMaster [$db findMaster ${drive}_ASAP7_75t_L]
        break
      }
    }
    incr sized_gates
  } else {
    lappend gated_nets [$gated_net getName]
  }
}
if {$gate_taps} {
  puts "cts: $sized_gates register gates sized to their loads, [llength $gated_nets] with a tree below"
}
set apb_net [[[$block findBTerm apb_pclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets $gated_nets $apb_net] \
  -buf_list $::env(CTS_BUF_LIST) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none]
puts "cts: clock_tree_synthesis $::env(CTS_ARGS)"
