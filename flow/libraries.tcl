# Cell and SRAM views of one corner (SS or FF), as the flow reads them

proc read_corner_libraries {process} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # The SRAM views are typical only, so every corner reads the same ones.
  foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$master.lib
  }
}
