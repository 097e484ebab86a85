# Netlist of a DEF: NETLIST_DEF in, NETLIST_OUT out

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
