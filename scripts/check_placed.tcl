# Placed design: legal placement, legal macros and connected supplies

set def_file $::env(CHECK_DEF)
set failures 0

proc verdict {ok name detail} {
  if {!$ok} {
    incr ::failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

# views
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}
foreach master $macros {
  read_lef $lef_dir/$master.lef
}
read_def $def_file
set block [ord::get_db_block]

# placement, macros included
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict $placement_ok "legal placement" [expr {$placement_ok ? "check_placement clean" : $message}]

set die [$block getDieArea]
set overlaps 0
set outside 0
set unplaced 0
set instances [$block getInsts]
set macro_boxes {}
foreach inst $instances {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]
        && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      incr overlaps
    }
  }
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict [expr {[llength $macro_boxes] == 21 && $unplaced == 0}] "macros placed" "[llength $macro_boxes] of 21, $unplaced unplaced"
verdict [expr {$outside == 0 && $overlaps == 0}] "macros inside, apart" "$outside outside the die, $overlaps overlaps"

# every supply pin on its net, each net in one piece
set loose 0
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict [expr {$loose == 0}] "supply pins connected" "$loose supply pins without a net"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict $grid_ok "grid $net" [expr {$grid_ok ? "check_power_grid clean" : $message}]
}

exit [expr {$failures > 0}]
