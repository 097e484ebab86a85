# Worst hold slack of register-to-register paths and of port paths, at one
# corner of a sign-off run's database and parasitics

suppress_message STA 1212
source [file join [file dirname [info script]] .. flow libraries.tcl]

set run_dir $::env(HOLD_RUN_DIR)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
foreach file [list $run_dir/layout/final.odb $run_dir/parasitics/$corner.spef constraints/rss_$mode.sdc] {
  if {![file readable $file]} {
    puts "hold: cannot read $file"
    exit 1
  }
}

read_corner_libraries $corner
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/rss_$mode.sdc

# Registers behind a register clock gate, through the buffers below it
set gated {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || [string match ICGx8DC* $master]} {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set gated [string map {\\ {}} [$load getName]] 1
      }
    }
  }
}

# Every hold end point once, classed by where its path starts and ends, and
# register paths by whether the capturing register is behind a gate
set classes {register {} gated {} input {} output {}}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[$end is_top_level_port]} {
    set class output
  } elseif {[$start is_top_level_port]} {
    set class input
  } elseif {[dict exists $gated [string map {\\ {}} [get_full_name [get_cells -of_objects $end]]]]} {
    set class gated
  } else {
    set class register
  }
  dict lappend classes $class [list $slack [get_full_name $start] [get_full_name $end]]
}

set missing 0
set reported {register input output}
if {[dict size $gated] > 0} {
  set reported {register gated input output}
}
foreach class $reported {
  set paths [lsort -real -index 0 [dict get $classes $class]]
  if {[llength $paths] == 0} {
    puts "hold: $mode $corner $class no paths"
    set missing 1
    continue
  }
  lassign [lindex $paths 0] slack start end
  puts [format "hold: %s %s %-8s %6d end points, worst %+.1f ps, %s to %s" $mode $corner $class \
    [llength $paths] $slack $start $end]
  foreach entry [lrange $paths 1 4] {
    lassign $entry slack start end
    puts [format "hold:   next %+.1f ps, %s to %s" $slack $start $end]
  }
}
puts [format "hold: %s %s all worst %+.1f ps" $mode $corner [sta::worst_slack -min]]
exit $missing
