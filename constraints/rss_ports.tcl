# rss clock margins, port budgets and crossings, common to both modes

# clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# parse interface
set parse_inputs [get_ports {parse_valid* parse_hash* parse_desc*}]
set_input_delay {*}$core_edge -max 450 $parse_inputs
set_input_delay {*}$core_edge -min 0 $parse_inputs
set_output_delay {*}$core_edge -max 450 [get_ports parse_ready]
set_output_delay {*}$core_edge -min 0 [get_ports parse_ready]

# queue manager interface
set qm_inputs [get_ports {qm_disp_credit* qm_retire_valid* qm_retire_tag*}]
set qm_outputs [get_ports {qm_disp_valid* qm_disp_word* qm_retire_credit* qm_link_up}]
set_input_delay {*}$core_edge -max 560 $qm_inputs
set_input_delay {*}$core_edge -min 0 $qm_inputs
set_output_delay {*}$core_edge -max 560 $qm_outputs
set_output_delay {*}$core_edge -min 0 $qm_outputs

# register interface and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan ports, chains 0 to 14 on core_clk and chain 15 on apb_clk
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 4000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# crossings
# The two clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or carries bridge words held stable under a synchronized
# handshake, so we only bound the wire to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# asynchronous resets
# Both resets may change at any time and enter through their own two-flop
# synchronizer (passed in scan mode), so they get the crossing bound and no
# hold check. The zero input delay only gives the timer a start for the bound.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$apb_edge 0 [get_ports apb_presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
