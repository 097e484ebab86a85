# Reshape, third step: clock tree and timing repair at both corners

source [file join [file dirname [info script]] common.tcl]

reshape_load [reshape_step_db 2_place]

set block [ord::get_db_block]
set base [reshape_base_cells]

# clock wires estimated as the tree was built
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree "reshape, before repair"
report_corner_slack "reshape, before repair"

set start [masters_now]

# Clock buffers that moved with the strip go back to the middle of their
# sinks, as the tree builder placed them, leaves first so that a parent
# follows its moved children.
set moved_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || ![dict exists $base [$driver getName]]} {
    continue
  }
  lassign [dict get $base [$driver getName]] master base_x base_y
  lassign [$driver getLocation] x y
  if {$x == $base_x && $y == $base_y} {
    continue
  }
  set leaf 1
  foreach iterm $sinks {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  lappend moved_buffers [list $leaf $driver $sinks]
}
set names {}
foreach entry [lsort -integer -decreasing -index 0 $moved_buffers] {
  lassign $entry leaf driver sinks
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [$driver getMaster]
  $driver setLocation [expr {round($sum_x / [llength $sinks] - [$master getWidth] / 2)}] \
    [expr {round($sum_y / [llength $sinks] - [$master getHeight] / 2)}]
  dict set names [$driver getName] 1
}
puts "reshape: [dict size $names] moved clock buffers placed among their sinks"
if {[dict size $names] > 0} {
  place_only $names
}
log_cmd repair_clock_nets
estimate_parasitics -placement
report_clock_tree "reshape, clock tree repaired"

reshape_repair_design
reshape_repair_timing

lassign [changed_since $start] changed added resized
place_only $changed
check_placement -verbose
estimate_parasitics -placement
report_clock_tree "reshape, after repair"
report_corner_slack "reshape, after repair"

reshape_record 3_repair [concat [list \
  clock_buffers_replaced [dict size $names] \
  added $added \
  resized $resized] [reshape_corner_slack]]

log_cmd write_db [reshape_step_db 3_repair]
