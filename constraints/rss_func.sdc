# rss functional mode (times in ps, loads in fF)

# clocks
source [file join [file dirname [info script]] rss_grade.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]

# Scan is off in mission mode, which cuts the shift paths and the reset
# bypass of the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rss_ports.tcl]

# scan chains
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
    # Scan flops come in with the layout. Here scan_en = 0 deselects every SI
    # pin and scan_out only shows captured data, so the setup of both is judged
    # in the shift mode alone.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}
