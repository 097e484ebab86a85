# Shift mode of the routed layout, by ECO on the route database
#
# The shift constraints leave scan_en free, since it switches between shift
# and capture, so its port gets a buffer of its own in front of the scan
# enable tree. Then each endpoint whose shift-mode hold is under the margin
# at either corner gets a buffer in front of it, one round at a time, until
# none is left. Those endpoints are scan inputs (SI pins), which only shift
# uses, so the functional paths keep their timing. The new cells are placed
# with every other cell locked, their nets routed, and the rows filled
# again. SHIFT_ECO_ODB names the database, which is read and written back.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] shift_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(SHIFT_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_shift_constraints
set block [ord::get_db_block]
set start [master_names]
remove_fillers

# scan_en port buffer
set port_loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set port_load_cells [get_cells -of_objects $port_loads]
if {[llength $port_loads] != 1 || ![string match BUF* [get_property [lindex $port_load_cells 0] ref_name]]} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $port_loads -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered
  puts "shift eco: scan_en buffered in front of [llength $port_loads] loads"
}

# shift-mode hold
set ends [report_shift_hold "routed"]
set before [sta::worst_slack -min]
set margin $::env(SHIFT_HOLD_MARGIN)
set buffer_master BUFx2_ASAP7_75t_R
set index 0
for {set round 0} {$round < 8 && [llength $ends] > 0} {incr round} {
  foreach end $ends {
    lassign $end pin slack
    if {![string match */SI $pin]} {
      utl::error FLW 977 "shift eco: $pin at $slack ps is no scan input, so a buffer here would move a functional path"
    }
    set name shift_hold_$index
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
    puts [format "shift eco: round %d, %s at %.2f ps, buffer %s" $round $pin $slack $name]
    incr index
  }
  set ends [shift_hold_ends $margin]
}
if {[llength $ends] > 0} {
  utl::error FLW 978 "shift eco: [llength $ends] endpoints still under $margin ps after 8 rounds"
}
place_and_route_changed $start "shift eco"

# The step stops if hold is still short of the margin on the routed wires.
report_shift_hold "after the ECO"
set after [sta::worst_slack -min]
if {$after < $margin} {
  utl::error FLW 979 "shift eco: worst hold $after ps after the ECO"
}
puts [format "shift eco: worst hold %.2f ps before, %.2f ps after, %d hold buffers" $before $after $index]

orfs_write_db $::env(RESULTS_DIR)/5_5_shift_eco.odb
orfs_write_db $::env(RESULTS_DIR)/$::env(SHIFT_ECO_ODB)
