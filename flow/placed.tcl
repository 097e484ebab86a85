# After global placement: the output registers free for legalization again,
# then the scan stitch

set block [ord::get_db_block]
if {[info exists ::east_output_cells]} {
  foreach name $::east_output_cells {
    [$block findInst $name] setPlacementStatus PLACED
  }
  puts "output registers: [llength $::east_output_cells] cells released after global placement"
}
source [file join [file dirname [info script]] scan.tcl]
