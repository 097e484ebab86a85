# After global placement: output registers to their pins, then the scan stitch

set hook_dir [file dirname [info script]]
if {$::env(EAST_OUTPUT_REGISTERS)} {
  source $hook_dir/output_registers.tcl
}
source $hook_dir/scan.tcl
