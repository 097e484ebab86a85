# Slack and clock tree figures of the routed block at one corner

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(VIEW_CORNER)

read_corner_libraries [dict get {slow SS fast FF} $corner]
read_db $::env(FINAL_ODB)
read_spef $::env(CORNER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

foreach check {max min} {
  puts [format "slack: %s %s worst %.1f ps, total %.1f ps" $corner [dict get {max setup min hold} $check] \
    [sta::worst_slack -$check] [sta::total_negative_slack -$check]]
}
report_checks -path_delay min_max -group_path_count 10 -format end

# Insertion and skew at every register and macro clock pin, without the
# derates, so that the figures are those of the tree itself
unset_timing_derate
foreach clock {core_clk apb_clk} {
  set pins [all_registers -clock_pins -clock [get_clocks $clock]]
  set latest 0.0
  set earliest 1e9
  set total 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    set total [expr {$total + $late}]
  }
  puts [format "clock: %s %s, %d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner $clock [llength $pins] $earliest $latest [expr {$total / [llength $pins]}] \
    [expr {$latest - $earliest}]]
}

# Leakage at this corner with the default activity. The SRAMs have a typical
# view only, so their share is the typical figure at every corner.
set power [sta::design_power [sta::cmd_corner]]
set leakage [lindex $power 2]
set macro_leakage [lindex $power 18]
puts [format "leakage: %s %.3f mW, %.3f mW in standard cells, %.3f mW in the SRAMs (typical view)" \
  $corner [expr {1e3 * $leakage}] [expr {1e3 * ($leakage - $macro_leakage)}] [expr {1e3 * $macro_leakage}]]
