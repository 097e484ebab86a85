# Abstract LEF and netlist of the routed block

set out_dir $::env(HANDOFF_DIR)
read_db $::env(FINAL_ODB)
write_abstract_lef -bloat_occupied_layers $out_dir/rss.lef

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/rss.v
