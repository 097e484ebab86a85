# rss scan shift mode (times in ps, loads in fF)

# clocks
# The tester shifts at 10 ns, and the grade's core period only sets the
# crossing bound here.
source [file join [file dirname [info script]] rss_grade.tcl]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]

# The tester shifts with every flop in its chain, the reset synchronizers
# bypassed and both resets held released, so no reset path is live here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_presetn]

source [file join [file dirname [info script]] rss_ports.tcl]
