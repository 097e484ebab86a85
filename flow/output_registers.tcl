# Output registers of the east edge beside their pins, held there through
# global placement so that the placer and its timing-driven buffering see
# them where they will stay

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# West of the line that the reshape cuts and of the end caps it puts there,
# so that both outlines keep them beside the pins; an outline that is never
# reshaped (no RESHAPE_CORE_SITES) takes the core's east edge and its end caps
set end_cap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
if {[info exists ::env(RESHAPE_CORE_SITES)] && $::env(RESHAPE_CORE_SITES) ne ""} {
  set cut_line [expr {[$core xMin] + $::env(RESHAPE_CORE_SITES) * $site_width - $end_cap}]
} else {
  set cut_line [expr {[$core xMax] - $end_cap}]
}

set moved 0
set shared {}
set ::east_output_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$pin_box xMax] != $die_right} {
    continue
  }
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # back from the port through inverters and buffers to the register
  set chain {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend chain $driver
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set chain {}
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$chain eq {} || ![regexp {^(SDF|DFF)} [[[lindex $chain end] getMaster] getName]]} {
    continue
  }

  # the register furthest from the pin, its inverters and buffers east of it
  set x $cut_line
  foreach inst $chain {
    set x [expr {$x - [[$inst getMaster] getWidth] - $site_width}]
    $inst setLocation $x [expr {$pin_y - $row_height / 2}]
    $inst setPlacementStatus FIRM
    lappend ::east_output_cells [$inst getName]
    incr moved
  }
  set register [lindex $chain end]
  set output [[$register findITerm QN] getNet]
  if {[llength [$output getITerms]] > 2} {
    lappend shared [$register getName]
  }
}
puts "output registers: $moved cells moved beside the east pins, west of x [expr {double($cut_line) / $dbu}] um"
foreach name $shared {
  puts "output registers: $name also drives logic inside the block"
}
