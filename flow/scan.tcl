# Full scan: flop swap after the floorplan, stitching by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizer wrappers name their first stage meta or meta_n. Every
# flop of a wrapper instance that holds one stays out of the chains.
proc synchronizer_prefixes {} {
  set prefixes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.+)[./]meta(_n)?(\[\d+\])?(\$.*)?$} [$inst getName] -> prefix]} {
      dict set prefixes $prefix 1
    }
  }
  return [dict keys $prefixes]
}

proc is_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    set rest [string range $name [string length $prefix] end]
    if {[string first $prefix $name] == 0 && [regexp {^[./][^./]+$} $rest]} {
      return 1
    }
  }
  return 0
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Walks from a clock pin back through clock gates, buffers and inverters to
# the clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order inside one stripe: north along its west half, south along its
# east half, so that both ends lie near the south edge.
proc stripe_order {insts} {
  set located [lmap inst $insts {concat [list $inst] [inst_center $inst]}]
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# Removes a net that drives nothing any more, with the ties and buffers
# that only served it
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dangling $input
    }
  }
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $output connect $previous
    }
  }

  # scan_out is tied low in the netlist, and the floorplan's buffer removal
  # merges the tie net with the ports, so it carries a port's name and still
  # feeds other tie-low loads once the port leaves it. It is renamed, because
  # a netlist reader would join it to the port by name.
  set out_name "scan_out\[$index\]"
  set out_port [$block findBTerm $out_name]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[$tie_net getName] eq $out_name} {
      $tie_net rename "scan_out_tie_$index"
    }
    drop_dangling $tie_net
  }
  set out_net [odb::dbNet_create $block $out_name]
  $out_port connect $out_net

  regexp {_ASAP7_75t_\w+$} [[[lindex $flops end] getMaster] getName] flavor
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$flavor] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [inst_center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set scan_en [port_net scan_en]
set prefixes [synchronizer_prefixes]

# Spare flops stay off the chains, with SI and SE tied.
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
set placed [expr {[llength $flops] > 0 && [[lindex $flops 0] isPlaced]}]

# This file serves two hooks. Before any cell is placed it swaps the flops,
# and once they are placed it stitches the chains.
if {!$placed} {
  # swap: DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage and polarity
  set swapped 0
  set kept {}
  foreach inst $flops {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_synchronizer $name $prefixes]} {
      lappend kept $name
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      utl::error FLW 922 "scan: $name is a $master, which has no scan twin"
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept"

  # The flow read the SDC before the swap, and its scan exceptions apply only
  # where scan flops exist, so it is read again.
  read_sdc $::env(SCAN_SDC_FILE)
  foreach name [lsort $kept] {
    puts "scan: kept $name"
  }
} else {
  # Stitch: group by clock port, then cut each domain into stripes by x.
  # SDFHx* has only QN, so every stage passes on the complement of its scan
  # input, and a bit comes out of a chain of n flops inverted when n is odd.
  set domains {}
  foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    dict lappend domains $port $inst
  }
  foreach port [dict keys $domains] {
    if {$port ni {core_clk apb_pclk}} {
      utl::error FLW 923 "scan: [llength [dict get $domains $port]] flops clocked from '$port'"
    }
  }

  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set chain 0
  foreach {port count} [list core_clk $::env(SCAN_CHAINS_CORE) apb_pclk $::env(SCAN_CHAINS_APB)] {
    set members [lsort -integer -index 1 [lmap inst [dict get $domains $port] {concat [list $inst] [inst_center $inst]}]]
    set total [llength $members]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
      set first [expr {$stripe * $total / $count}]
      set last [expr {($stripe + 1) * $total / $count - 1}]
      set order [stripe_order [lmap entry [lrange $members $first $last] {lindex $entry 0}]]
      stitch_chain $chain $order
      puts $report "chain $chain $port [llength $order]"
      foreach inst $order {
        puts $report "  [$inst getName]"
      }
      puts [format "scan: chain %2d on %-8s %5d flops, last %s" $chain $port [llength $order] \
        [[lindex $order end] getName]]
      incr chain
    }
  }
  close $report

  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      utl::error FLW 924 "scan: internal net [$net getName] is named like a port"
    }
  }

  # the chain buffers are new since the grid was built
  global_connect
}
