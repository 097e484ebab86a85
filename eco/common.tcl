# Loading and reporting shared by the reshape steps

set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::eco_dir .. flow clock_report.tcl]

set ::reshape_dir $::env(RESULTS_DIR)

# Libraries of both corners, a database, and the constraints as the base
# flow reads them behind the clock tree
proc reshape_load {odb} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  source [file join $::eco_dir .. flow final.tcl]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(CONSTRAINTS_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc reshape_step_db {step} {
  return [file join $::reshape_dir reshape_$step.odb]
}

# One line of figures for the log and the step's key=value file
proc reshape_record {step values} {
  set file [open [file join $::reshape_dir reshape_$step.txt] w]
  foreach {key value} $values {
    puts $file "$key=$value"
    puts "reshape: $step $key=$value"
  }
  close $file
}

proc reshape_figure {step key} {
  set file [open [file join $::reshape_dir reshape_$step.txt]]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^([^=]+)=(.*)$} $line -> name value] && $name eq $key} {
      return $value
    }
  }
  utl::error FLW 950 "reshape: no $key in the record of step $step"
}

# Instances as the base database holds them, written by the cut step:
# name, master, x, y, orientation, one line each
proc reshape_base_cells {} {
  set cells {}
  set file [open [file join $::reshape_dir base_cells.txt]]
  while {[gets $file line] >= 0} {
    lassign $line name master x y orient
    dict set cells $name [list $master $x $y $orient]
  }
  close $file
  return $cells
}

# Instances as they stand, so that new and resized ones can be told apart
proc masters_now {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes the listed cells alone, with every other cell locked
proc place_only {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New and resized cells since a list of masters_now, with their counts
proc changed_since {start} {
  set changed {}
  set added 0
  set resized 0
  dict for {name master} [masters_now] {
    if {![dict exists $start $name]} {
      dict set changed $name 1
      incr added
    } elseif {[dict get $start $name] ne $master} {
      dict set changed $name 1
      incr resized
    }
  }
  return [list $changed $added $resized]
}

# Timing repair as the base flow runs it, with resizing and buffering
# only: no pin swaps, no rebuilt logic, no cell moves, no register copies
proc reshape_repair_timing {} {
  repair_timing_helper -skip_pin_swap -skip_remap -skip_cell_moves -skip_placing_again \
    -skip_buffer_removal -copy_registers off
}

# Slew, load and fanout, as the base flow repairs them. The functional
# constraints hold scan_en and scan_mode at 0, which leaves the scan enable
# tree without slews, so both are freed for this repair. Under the
# constraints alone, 93 scan enable pins of moved flops kept slews of up to
# 477 ps at the slow corner, against a limit of 320 ps.
proc reshape_repair_design {} {
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  repair_design_helper
  set_case_analysis 0 $scan_ports
}

proc is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG)} [$master getName]]
}

# Worst setup and hold slack at each corner, in ps
proc reshape_corner_slack {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check delay} {setup max hold min} {
      lappend figures ${check}_${corner}_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $delay]}]]
    }
  }
  return $figures
}
