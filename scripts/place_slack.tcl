# Setup slack of the placed design at the slow corner, by path class

source [file join [file dirname [info script]] .. flow libraries.tcl]
suppress_message STA 1212

read_corner_libraries SS
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "place: $label no paths"
    return
  }
  set path [lindex $paths 0]
  puts [format "place: %-34s worst %+.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {[info exists ::env(PLACE_SLACK_PATHS)]} {
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 {*}$args >> $::env(PLACE_SLACK_PATHS)
  }
}

# The outputs that the synchronized core reset gates
worst "reset-gated qm_link_up" -to [get_ports qm_link_up]
worst "reset-gated qm_disp_valid" -to [get_ports qm_disp_valid*]
worst "reset-gated qm_retire_credit" -to [get_ports qm_retire_credit*]
worst "reset-gated parse_ready" -to [get_ports parse_ready]

# memories
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
worst "from the memories" -through [get_pins -of_objects $memories -filter "direction == output"]
worst "into the memories" -to [get_pins -of_objects $memories -filter "direction == input"]

# clock gate enables, the macro ports' and the register groups'
set macro_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx8DC*"]
set register_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG* && ref_name !~ ICGx8DC*"]
if {[llength $macro_gates] > 0} {
  worst "into the macro gate enables" -to [get_pins -of_objects $macro_gates -filter "name == ENA"]
}
if {[llength $register_gates] > 0} {
  worst "into the register gate enables" -to [get_pins -of_objects $register_gates -filter "name == ENA"]
}

worst "to qm_disp_word" -to [get_ports {qm_disp_word0* qm_disp_word1*}]
worst "into the dispatch output registers" -to [get_pins {u_dispatch.disp_word*/D u_dispatch.disp_valid*/D}]
worst "to qm_disp_valid" -to [get_ports qm_disp_valid*]
worst "to qm_retire_*" -to [get_ports qm_retire_*]
worst "to the south outputs" -to [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out*}]
worst "from the parser inputs" -from [get_ports {parse_valid* parse_hash* parse_desc*}]
worst "from the queue manager inputs" -from [get_ports {qm_disp_credit* qm_retire_valid* qm_retire_tag*}]
worst "from the inputs" -from [all_inputs]
worst "register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]
worst "all"
puts [format "place: total negative slack %.1f ps" [sta::total_negative_slack -max]]
