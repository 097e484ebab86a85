# The area of the functional patch: spares used, gates whose pins moved,
# the rerouted nets, and the free spares around them

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# the patch's own record of its changes
set used {}
set moved {}
set nets {}
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  if {[regexp {^spare (\S+)} $line -> name]} {
    dict set used $name 1
  } elseif {[regexp {^pin (\S+)/\S+ (\S+) -> (\S+)} $line -> name from to]} {
    if {![string match spare_* $name]} {
      dict set moved $name 1
    }
    foreach net [list $from $to] {
      if {$net ne "open"} {
        dict set nets $net 1
      }
    }
  }
}
close $file
puts "eco picture: [dict size $used] spares used, [dict size $moved] gates with pins moved, [dict size $nets] nets"

proc draw_patch {} {
  global used moved nets block
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} {
      gui::highlight_inst $name 0
    } elseif {[dict exists $moved $name]} {
      gui::highlight_inst $name 3
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 1
    }
  }
  foreach name [dict keys $nets] {
    gui::highlight_net $name 2
  }
  lassign $::env(ECO_AREA) x0 y0 x1 y1
  add_label -position [list [expr {$x0 + 1}] [expr {$y0 - 2}]] -anchor "left center" -color lime -size 11 "spares used"
  add_label -position [list [expr {$x0 + 10}] [expr {$y0 - 2}]] -anchor "left center" -color yellow -size 11 "free spares"
  add_label -position [list [expr {$x0 + 19}] [expr {$y0 - 2}]] -anchor "left center" -color magenta -size 11 "pins moved"
  add_label -position [list [expr {$x0 + 28}] [expr {$y0 - 2}]] -anchor "left center" -color cyan -size 11 "rerouted nets"
  save_image -area [list $x0 [expr {$y0 - 4}] $x1 $y1] -width 1000 $::env(PICTURE)
}
gui::show draw_patch false
