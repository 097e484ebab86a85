# rss synthesis; tools/synth.mk passes the libraries, sources and constraints
set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count 4

# libraries
# Scan flops are swapped in after the floorplan, so every flop used here must
# have a scan twin (SDFH, SDFL) with the same output. DFFHQx4, DFFLQx4 and the
# set/reset flop have none.
read_liberty -dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRH*} $env(SYNTH_LIBERTY)

# sources
read_rtl -top rss $env(SYNTH_RTL)

# registers
# Every register keeps its RTL name and stored value, so that the sign-off rtl
# check and the equivalence check can follow it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
link_design
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# A clock gate whose enable is constant would be dropped, so the instantiated
# gates are held as they stand.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# build
synthesize -stages [file join $out_dir stages]

# reports
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
report_design_area > [file join $out_dir area.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
report_estimate > [file join $out_dir estimate.txt]
report_self_check > [file join $out_dir self_check.txt]

# netlist
write_netlist [file join $out_dir rss.v]
