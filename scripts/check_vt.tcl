#!/usr/bin/env tclsh
# Threshold-voltage mix of the standard cells in a netlist or DEF

proc usage {} {
  puts stderr "usage: check_vt.tcl \[-limit PERCENT\] NETLIST.v|LAYOUT.def"
  exit 2
}

set limit 32.0
set path ""
while {[llength $argv] > 0} {
  set argv [lassign $argv word]
  switch -- $word {
    -limit {
      if {[llength $argv] == 0} usage
      set argv [lassign $argv limit]
      if {![string is double -strict $limit]} usage
    }
    default {
      if {$path ne ""} usage
      set path $word
    }
  }
}
if {$path eq ""} usage
if {![file readable $path]} {
  puts "vt: cannot read $path"
  exit 1
}

# masters of every instance
set masters {}
set file [open $path r]
if {[string match *.def $path] || [string match *.def.gz $path]} {
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set inside 0
  set declared -1
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
  if {$declared < 0} {
    puts "vt: no COMPONENTS section in $path"
    exit 1
  }
  if {$declared != [llength $masters]} {
    puts "vt: $path declares $declared components, [llength $masters] read"
    exit 1
  }
} else {
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} {
      if {$master ni {module input output inout wire assign}} {
        lappend masters $master
      }
    }
  }
}
close $file

# Physical cells (taps, fill, decap) carry no logic and are counted apart, so
# the share is that of the cells that repair may size.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set physical 0
set others {}
foreach master $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    if {[string match *_ASAP7_* $master]} {
      puts "vt: $master has no LVT, RVT or SLVT suffix"
      exit 1
    }
    dict incr others $master
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  dict incr counts [dict get {R RVT L LVT SL SLVT} $flavour]
}

set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
  puts "vt: no standard cell found in $path"
  exit 1
}

puts "vt: $path"
foreach flavour {LVT RVT SLVT} {
  set count [dict get $counts $flavour]
  puts [format "vt: %-4s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "vt: %-4s %7d" total $total]
puts "vt: physical cells apart: $physical"
dict for {master count} $others {
  puts "vt: other instances: $count of $master"
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
  puts [format "vt: FAIL, SLVT share %.1f %% above %.1f %%" $share $limit]
  exit 1
}
puts [format "vt: PASS, SLVT share %.1f %%, limit %.1f %%" $share $limit]
