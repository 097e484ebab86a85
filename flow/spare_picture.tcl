# Routed layout with the spare cells and the dispatch output registers marked

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(LAYOUT_DEF)

set spares {}
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $name
  } elseif {[regexp {^u_dispatch\.disp_(word|valid)} $name]} {
    lappend outputs $name
  }
}
puts "spare picture: [llength $spares] spare cells, [llength $outputs] dispatch output registers"

proc draw_spares {} {
  global spares outputs
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach name $spares {
    gui::highlight_inst $name 1
  }
  foreach name $outputs {
    gui::highlight_inst $name 5
  }
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($scale)}]
  set height [expr {[$die dy] / double($scale)}]
  add_label -position [list 2.0 -6.0] -anchor "left center" -color yellow -size 11 "spare cell clusters"
  add_label -position [list [expr {2.0 + $width / 2}] -6.0] -anchor "left center" -color #008000 -size 11 \
    "dispatch output registers"
  save_image -area [list -4 -14 [expr {$width + 4}] [expr {$height + 4}]] -width 1200 $::env(PICTURE)
}
gui::show draw_spares false
