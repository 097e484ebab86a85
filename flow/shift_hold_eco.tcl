# Shift-mode hold of the routed layout, repaired by ECO
#
# Each endpoint whose shift-mode hold is under the margin at either corner
# gets a buffer in front of it, one round at a time, until none is left.
# The endpoints are scan inputs (SI pins), which only shift uses, so the
# functional paths keep their timing. The new cells are placed with every
# other cell locked, their nets routed, and the rows filled again.
# SHIFT_HOLD_ODB names the database, which is read and written back.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
source [file join [file dirname [info script]] shift_hold.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_shift_constraints
set block [ord::get_db_block]

set start [master_names]
set ends [report_shift_hold "routed"]
set before [sta::worst_slack -min]

set margin $::env(SHIFT_HOLD_MARGIN)
set buffer_master BUFx2_ASAP7_75t_R
set index 0
if {[llength $ends] > 0} {
  remove_fillers
  for {set round 0} {$round < 8 && [llength $ends] > 0} {incr round} {
    foreach end $ends {
      lassign $end pin slack
      if {![string match */SI $pin]} {
        utl::error FLW 977 "shift hold: $pin at $slack ps is no scan input, so a buffer here would move a functional path"
      }
      set name shift_hold_$index
      insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
      puts [format "shift hold: round %d, %s at %.2f ps, buffer %s" $round $pin $slack $name]
      incr index
    }
    set ends [shift_hold_ends $margin]
  }
  if {[llength $ends] > 0} {
    utl::error FLW 978 "shift hold: [llength $ends] endpoints still under $margin ps after 8 rounds"
  }
  place_and_route_changed $start "shift hold"
}

# The step stops if hold is still short of zero on the routed wires.
report_shift_hold "after the ECO"
set after [sta::worst_slack -min]
if {$after < 0} {
  utl::error FLW 979 "shift hold: worst hold $after ps after the ECO"
}
puts [format "shift hold: worst %.2f ps before, %.2f ps after, %d buffers" $before $after $index]

orfs_write_db $::env(RESULTS_DIR)/5_5_shift_hold.odb
orfs_write_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_ODB)
