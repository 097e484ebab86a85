# Picture, placement density and RUDY maps of the placed DEF

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PLACED_DEF)

# Display controls and pictures only work inside the viewer's own loop.
proc draw_views {} {
  set picture $::env(PICTURE)
  set map_dir [file dirname $picture]

  # cells, macros and pins, without the supply mesh over them
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image $picture -width 1200

  # heat maps, as pictures and as tables
  foreach {map control} {Placement "Placement Density" RUDY "Estimated Congestion (RUDY)"} {
    gui::set_heatmap $map ShowLegend 1
    gui::set_display_controls "Heat Maps/$control" visible true
    save_image $map_dir/heatmap_[string tolower $map].png -width 2000
    gui::set_display_controls "Heat Maps/$control" visible false
    gui::dump_heatmap $map $map_dir/heatmap_[string tolower $map].csv
  }
}
gui::show draw_views false
