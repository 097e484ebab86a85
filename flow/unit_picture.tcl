# Routed layout with the cells of each unit in a colour of their own

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(LAYOUT_DEF)

# Units by instance name, one highlight group each, of the eight that the
# viewer has. The first pattern that matches wins, so the banks go before the
# rest of the crossbar.
set units {
  7 blue    "lanes, tables, ingress"  {^(u_ingress|g_lane|u_table_maint)}
  1 yellow  "drain slots"             {^u_slots}
  2 cyan    "hold buffer"             {^u_hold}
  4 red     "rebalancer"              {^u_rebalancer}
  0 green   "counter banks"           {^u_xbar\.g_bank\\?\[\d+\\?\]\.u_bank}
  3 magenta "crossbar, retire FIFOs"  {^u_xbar}
  5 #008000 "dispatch"                {^u_dispatch}
  6 #800080 "registers, APB"          {^(u_regs|u_apb_|u_irq_sync)}
}

# Only registers and macros keep their hierarchy in the flat netlist. Every
# other cell takes the unit that most of its labelled neighbours have, over
# a few rounds, through signal nets of small fanout. Clock, reset and scan
# enable nets would pull everything into one unit, so they are left out.
set block [ord::get_db_block]
array set unit {}
set open {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE" && $type ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set group ""
  foreach {number colour label pattern} $units {
    if {[regexp $pattern $name]} {
      set group $number
      break
    }
  }
  if {$group ne ""} {
    set unit($name) $group
  } else {
    lappend open $inst
  }
}
set named [array size unit]

set neighbours {}
foreach inst $open {
  set name [$inst getName]
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach pin $pins {
      set other [[$pin getInst] getName]
      if {$other ne $name} {
        lappend others $other
      }
    }
  }
  dict set neighbours $name $others
}

for {set round 0} {$round < 30} {incr round} {
  set found {}
  dict for {name others} $neighbours {
    if {[info exists unit($name)]} {
      continue
    }
    set votes {}
    foreach other $others {
      if {[info exists unit($other)]} {
        dict incr votes $unit($other)
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    lappend found $name $best
  }
  if {[llength $found] == 0} {
    break
  }
  array set unit $found
}
puts [format "units: %d cells by name, %d by neighbours, %d left grey" \
  $named [expr {[array size unit] - $named}] [expr {[dict size $neighbours] + $named - [array size unit]}]]
foreach {number colour label pattern} $units {
  set count 0
  foreach {name group} [array get unit] {
    if {$group == $number} {
      incr count
    }
  }
  puts [format "units: group %d %-24s %6d cells" $number $label $count]
}

# Display controls and pictures only work inside the viewer's own loop.
proc draw_units {} {
  global unit units
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach {name group} [array get unit] {
    gui::highlight_inst $name $group
  }

  # legend in two rows under the die
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($scale)}]
  set height [expr {[$die dy] / double($scale)}]
  set index 0
  foreach {number colour label pattern} $units {
    set x [expr {2.0 + ($index % 4) * $width / 4}]
    set y [expr {-6.0 - ($index / 4) * 8.0}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 11 "$label"
    incr index
  }
  save_image -area [list -4 -22 [expr {$width + 4}] [expr {$height + 4}]] -width 1200 $::env(PICTURE)
}
gui::show draw_units false
