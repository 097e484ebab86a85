# Clock insertion delay and skew at one corner, on a DEF with its SPEF

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "clock: $name is not set"
    exit 1
  }
  return $default
}

set def_file [setting CLOCK_DEF]
set spef_file [setting CLOCK_SPEF]
set sdc_file [setting CLOCK_SDC constraints/rss_func.sdc]
set corner [setting CLOCK_CORNER slow]
set insertion_limit [setting CLOCK_INSERTION_PS 350]
set skew_limit [setting CLOCK_SKEW_PS 80]
set checked_clocks [setting CLOCK_CHECKED core_clk]
set reported_clocks [setting CLOCK_REPORTED apb_clk]

# Before routing there is no SPEF. CLOCK_SPEF=estimate then takes the
# placement estimate, with clock wires on M5 as the tree builder assumes.
set files [list $def_file $sdc_file]
if {$spef_file ne "estimate"} {
  lappend files $spef_file
}
foreach file $files {
  if {![file readable $file]} {
    puts "clock: cannot read $file"
    exit 1
  }
}
if {![dict exists {slow SS typ TT fast FF} $corner]} {
  puts "clock: unknown corner $corner"
  exit 1
}
set process [dict get {slow SS typ TT fast FF} $corner]

# views
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The SRAM views are typical only, so every corner reads the same ones.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $def_file

# The SDC's derates are for path timing. Taken off here, the figures are the
# tree's own delays at this corner.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate
set_propagated_clock [all_clocks]
if {$spef_file eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef_file
  set parasitics $spef_file
}

# sinks: register clock pins without the clock gates, and every clock pin of
# the macros (the register files' wclk drives no output, so timing does not
# count it as a register clock)
set sink_pins {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && $master ni $macros} {
    dict set sink_pins $pin register
  }
}
foreach macro $macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input && is_clock==1"] {
      dict set sink_pins $pin macro
    }
  }
}

set sinks {}
set unclocked {}
dict for {pin kind} $sink_pins {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  dict lappend sinks [get_name $clocks] [list [get_property $pin arrival_max_rise] $kind $name]
}

set failed 0
if {[llength $unclocked] > 0} {
  puts "clock: [llength $unclocked] clock pins without exactly one clock, first [lindex $unclocked 0]"
  set failed 1
}

puts "clock: $def_file at the $corner corner, rising edge, no derate"
puts "clock: parasitics from $parasitics"
puts [format "clock: %-8s %6s %6s %6s %6s %6s %6s" clock flops macros min mean max skew]
foreach clock [concat $checked_clocks $reported_clocks] {
  if {![dict exists $sinks $clock]} {
    puts "clock: no sink of $clock"
    set failed 1
    continue
  }
  set entries [lsort -real -index 0 [dict get $sinks $clock]]
  set registers 0
  set memories 0
  set sum 0.0
  foreach entry $entries {
    lassign $entry arrival kind
    if {$kind eq "macro"} {incr memories} else {incr registers}
    set sum [expr {$sum + $arrival}]
  }
  set earliest [lindex $entries 0]
  set latest [lindex $entries end]
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock: %-8s %6d %6d %6.1f %6.1f %6.1f %6.1f" $clock $registers $memories \
    [lindex $earliest 0] [expr {$sum / [llength $entries]}] $insertion $skew]
  puts "clock: $clock earliest [lindex $earliest 2], latest [lindex $latest 2]"

  if {$clock in $checked_clocks} {
    if {$insertion > $insertion_limit} {
      puts [format "clock: %s insertion %.1f ps above %s ps" $clock $insertion $insertion_limit]
      set failed 1
    }
    if {$skew > $skew_limit} {
      puts [format "clock: %s skew %.1f ps above %s ps" $clock $skew $skew_limit]
      set failed 1
    }
  }
}

if {$failed} {
  puts "clock: FAIL at the $corner corner"
  exit 1
}
puts "clock: PASS at the $corner corner, limits $insertion_limit ps insertion and $skew_limit ps skew"
