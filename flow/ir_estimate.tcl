# Static drop of the placed design under the bump feed model, slow corner (0.63 V)

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(IR_DIR)
file mkdir $out_dir
set supply 0.63

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
foreach master {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $::env(PLACED_ODB)
read_sdc [file rootname $::env(PLACED_ODB)].sdc

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Logic toggles in a fifth of the core clock cycles, clocks twice a cycle,
# and no clock gate is credited. Each SRAM draws 1.5 mW.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set block [ord::get_db_block]
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0015
    incr sram_count
  }
}
report_power

# Bumps on a 40 um grid for each rail, VSS half a pitch off VDD in x and y,
# each feeding the M9 straps under a 16 um pad. Where the bump grid lands on
# the block is not known yet, so it is tried at sixteen offsets.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pitch 40.0
set pad 16.0

proc write_bumps {file x0 y0 voltage} {
  set sources [open $file w]
  set bumps 0
  for {set x [expr {$x0 - $::pitch}]} {$x < $::die_width + $::pad / 2} {set x [expr {$x + $::pitch}]} {
    for {set y [expr {$y0 - $::pitch}]} {$y < $::die_height + $::pad / 2} {set y [expr {$y + $::pitch}]} {
      if {$x > -$::pad / 2 && $y > -$::pad / 2} {
        puts $sources "$x, $y, $::pad, $voltage"
        incr bumps
      }
    }
  }
  close $sources
  return $bumps
}

proc worst_pin {file level} {
  set csv [open $file]
  gets $csv
  set worst {0.0 "" 0 0}
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst pin layer x y pin_voltage
    set drop [expr {abs($pin_voltage - $level)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
  }
  close $csv
  return $worst
}

set worst_of {VDD {0.0} VSS {0.0}}
foreach x0 {0.0 10.0 20.0 30.0} {
  foreach y0 {0.0 10.0 20.0 30.0} {
    set row [format "ir: VDD bumps from (%4.1f, %4.1f)" $x0 $y0]
    foreach {net voltage dx} [list VDD $supply 0.0 VSS 0.0 20.0] {
      set tag [string tolower $net]
      set bumps [write_bumps $out_dir/${tag}_bumps.csv [expr {$x0 + $dx}] [expr {$y0 + $dx}] $voltage]
      set_pdnsim_net_voltage -net $net -voltage $voltage
      analyze_power_grid -net $net -vsrc $out_dir/${tag}_bumps.csv -voltage_file $out_dir/${tag}_voltage.csv
      set worst [worst_pin $out_dir/${tag}_voltage.csv $voltage]
      append row [format ", %s %2d bumps %.2f %%" $net $bumps [expr {100 * [lindex $worst 0] / $supply}]]
      if {[lindex $worst 0] > [lindex [dict get $worst_of $net] 0]} {
        dict set worst_of $net [concat $worst $x0 $y0]
      }
    }
    puts $row
  }
}
foreach net {VDD VSS} {
  lassign [dict get $worst_of $net] drop inst x y x0 y0
  puts [format "ir: %s worst drop %.2f mV, %.2f %% of %.2f V, at (%s, %s) um by %s, VDD bumps from (%s, %s)" \
    $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $x $y $inst $x0 $y0]
}
