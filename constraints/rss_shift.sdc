# rss scan shift mode (times in ps, loads in fF)

# clocks
# The tester shifts at 10 ns, and the grade's core period only sets the
# crossing bound here.
source [file join [file dirname [info script]] rss_grade.tcl]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]

# The tester shifts with every flop in its chain, the reset synchronizers
# bypassed and both resets held released, so no reset path is live here.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_presetn]

# scan_en is held at the scan flops' SE pins, not at its port. OpenSTA passes
# no clock edge through a clock gate whose SE is held at 1, so the gates' test
# enable stays free and the registers behind them are timed in shift too. The
# spare flops are left out, since their SE is tied low.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* && name !~ spare_*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] rss_ports.tcl]
