# Functional patch on a routed 1.1 database, made with spare cells and pin
# moves only: the release 1.2 change (EPOCH_LEN floor 16,384 and ID
# 0x0002_5253), then every saturation reported in ERR, a buffer on the
# scan_en port and buffers in front of the scan inputs whose shift-mode
# hold is under the margin.
#
# The patch follows from the fan-in cones of the changed registers in the
# 1.1 netlist. EPOCH_LEN bits 0 to 12 load wdata & hi (hi: wdata[18:13] not
# zero), which the netlist builds as one NAND2 of lo_old (wdata[18:13] zero)
# and the reset. Bit 13 loads wdata[13] | lo_old and must load
# wdata[13] & !lo_new (lo_new: wdata[18:14] zero), and bit 14 loads
# wdata[14] and must load wdata[14] | lo_new. ID bit 16 of the read data
# must drop, and bit 17 rise, when the index is 0.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes [open $::env(RESULTS_DIR)/functional_changes.txt w]
set touched {}

# netlist queries

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "functional: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 961 "functional: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 962 "functional: net [$net getName] has no driving cell"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    utl::error FLW 963 "functional: [$inst getName] is [master_of $inst], expected $pattern"
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Register outputs whose conjunction a net is, as register/polarity words
# (reg:0 for an inverted register output QN, reg:1 for its complement),
# through AND, NAND, OR, NOR, buffers and inverters; empty if the net is
# no such conjunction.
proc conjunction {net {polarity 1}} {
  set inst NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL"} {
    return {}
  }
  set master [master_of $inst]
  if {[regexp {^(SDF|DFF)} $master]} {
    # the database keeps the brackets of a register's name escaped
    set name [string map {\\ ""} [$inst getName]]
    return [list "$name:[expr {$polarity ? 0 : 1}]"]
  }
  set inputs [input_nets $inst]
  if {[regexp {^(INV|BUF)} $master]} {
    set flip [string match INV* $master]
    return [conjunction [lindex $inputs 0] [expr {$flip ? !$polarity : $polarity}]]
  }
  if {[regexp {^(AND|NAND|OR|NOR)\d} $master -> kind]} {
    set inverting [expr {$kind in {NAND NOR}}]
    set output [expr {$inverting ? !$polarity : $polarity}]
    if {$kind in {AND NAND} && $output == 1} {
      set input_polarity 1
    } elseif {$kind in {OR NOR} && $output == 0} {
      set input_polarity 0
    } else {
      return {}
    }
    set words {}
    foreach input $inputs {
      set part [conjunction $input $input_polarity]
      if {$part eq {}} {
        return {}
      }
      lappend words {*}$part
    }
    return [lsort -unique $words]
  }
  return {}
}

proc register_zero_words {register bits} {
  set words {}
  foreach bit $bits {
    lappend words "$register\[$bit\]\$_DFFE_PP_:0"
  }
  return [lsort $words]
}

proc qn_net {register} {
  return [pin_net [inst_of $register] QN]
}

proc d_driver {register} {
  return [driver [pin_net [inst_of $register] D]]
}

# spare cells

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_c*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The free spare of a family nearest to a point, by Manhattan distance
proc nearest_spare {family point} {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    # a tie cell drives its cluster's spares and may drive more
    if {![regexp "^spare_c\\d+_${family}_\\d+\$" [$inst getName]]
        || ($family ne "tie" && ![spare_is_free $inst])} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 964 "functional: no free spare of family $family"
  }
  return $best
}

# edits

proc mark_touched {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Spares and their tie nets are held as dont_touch, and stay so once wired.
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  mark_touched $old
  mark_touched $net
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts $::changes "pin [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# A spare joins the design: inputs onto their nets, output onto a new net.
proc use_spare {family point inputs output_name purpose} {
  set spare [nearest_spare $family $point]
  lassign [center $spare] x y
  puts $::changes [format "spare %s %s at %.3f %.3f um: %s" [$spare getName] [master_of $spare] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $purpose]
  foreach {pin net} $inputs {
    move_pin $spare $pin $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $output_name]
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
      puts $::changes "pin [$spare getName]/[[$iterm getMTerm] getName] open -> $output_name"
    }
  }
  $spare setDoNotTouch 1
  mark_touched $output
  return $output
}

# Shift-mode hold of the routed database, read before any edit. A scan
# input under the margin gets a spare buffer in front of it below.
source [file join [file dirname [info script]] .. flow shift_hold.tcl]
read_shift_constraints
set shift_ends [report_shift_hold "routed, before the patch"]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_inputs "[string map {\\ ""} [$inst getName]]/SI" $inst
  }
}

# The global router takes the routed database as it stands and reroutes
# only the nets that the edits touch, on the patch's layers.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
log_cmd global_route -start_incremental

# EPOCH_LEN: the cones of bits 0, 13 and 14

set epoch u_regs.epoch_len
set wdata u_apb_target.reg_wdata
set bit0 [d_driver "$epoch\[0\]\$_DFFE_PP_"]
set bit13 [d_driver "$epoch\[13\]\$_DFFE_PP_"]
set bit14 [d_driver "$epoch\[14\]\$_DFFE_PP_"]
expect_master $bit0 AO32*
expect_master $bit13 AO332*
expect_master $bit14 AO32*

set lo_old [pin_net $bit13 A2]
set lo_gate [driver $lo_old]
if {[conjunction $lo_old] ne [register_zero_words $wdata {13 14 15 16 17 18}]} {
  utl::error FLW 965 "functional: [$lo_old getName] is not wdata\[18:13\] == 0"
}
set wdata13_zero [qn_net "$wdata\[13\]\$_DFFE_PP_"]
set wdata14_zero [qn_net "$wdata\[14\]\$_DFFE_PP_"]
set wdata13_pin NULL
foreach iterm [$lo_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq $wdata13_zero} {
    set wdata13_pin [[$iterm getMTerm] getName]
  }
}
if {$wdata13_pin eq "NULL"} {
  utl::error FLW 966 "functional: [$lo_gate getName] does not read wdata\[13\] itself"
}

set floor_nand NULL
foreach iterm [$lo_old getITerms] {
  if {[string match NAND2* [master_of [$iterm getInst]]] && [[$iterm getMTerm] getName] eq "A"} {
    set floor_nand [$iterm getInst]
  }
}
if {$floor_nand eq "NULL"} {
  utl::error FLW 967 "functional: no NAND2 of the floor on [$lo_old getName]"
}
set floor_net [pin_net $floor_nand Y]
if {[pin_net $bit0 A3] ne $floor_net} {
  utl::error FLW 968 "functional: bit 0 does not read the floor NAND2 [$floor_nand getName]"
}

# The gate of lo_old reads wdata[18:15] == 0 twice in place of wdata[13],
# so its net becomes lo_new, wdata[18:14] == 0, and reaches the floor NAND2
# of bits 0 to 12 and bit 14 on its own route north. No spare is needed
# for it, and the long wdata[14] net keeps its route.
set high_zero NULL
foreach net [input_nets $lo_gate] {
  if {[conjunction $net] eq [register_zero_words $wdata {15 16 17 18}]} {
    set high_zero $net
  }
}
if {$high_zero eq "NULL"} {
  utl::error FLW 975 "functional: [$lo_gate getName] reads no wdata\[18:15\] == 0"
}
move_pin $lo_gate $wdata13_pin $high_zero
set lo_new $lo_old
if {[conjunction $lo_new] ne [register_zero_words $wdata {14 15 16 17 18}]} {
  utl::error FLW 969 "functional: [$lo_new getName] is not wdata\[18:14\] == 0 after the move"
}

# bit 13: the lo_old term off, the floor NAND2 on its wdata term
set tie [nearest_spare tie [center $bit13]]
move_pin $bit13 A2 [pin_net $tie L]
move_pin $bit13 B3 $floor_net

# bit 14: its wdata term or lo_new, on a spare beside the bit
set bit14_set_old [pin_net $bit14 B1]
set bit14_set [use_spare ao21 [center $bit14] \
  [list A1 $bit14_set_old A2 $bit14_set_old B $lo_new] eco_epoch_floor_bit14 "EPOCH_LEN bit 14 set below the floor"]
move_pin $bit14 B1 $bit14_set

# ID: read data bits 16 and 17 at index 0

set rdata u_regs.reg_rdata
set read16 [d_driver "$rdata\[16\]\$_DFFE_PP_"]
set read17 [d_driver "$rdata\[17\]\$_DFFE_PP_"]
expect_master $read16 AO32*
expect_master $read17 AO32*

set addr u_apb_target.reg_addr
set index_zero NULL
foreach iterm [[qn_net "$addr\[2\]\$_DFFE_PP_"] getITerms] {
  set candidate [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  # the decode of index 0 lies a few gates after the address registers
  set queue [list [list $candidate 0]]
  while {[llength $queue] && $index_zero eq "NULL"} {
    set queue [lassign $queue item]
    lassign $item inst depth
    set out [output_net $inst]
    if {[regexp {^(SDF|DFF)} [master_of $inst]] || $out eq "NULL"} {
      continue
    }
    if {[conjunction $out] eq [register_zero_words $addr {2 3 4 5 6 7 8 9 10 11}]} {
      set index_zero $out
      break
    }
    if {$depth < 4} {
      foreach sink [$out getITerms] {
        if {![$sink isOutputSignal]} {
          lappend queue [list [$sink getInst] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {$index_zero ne "NULL"} {
    break
  }
}
if {$index_zero eq "NULL"} {
  utl::error FLW 974 "functional: no decode of index 0 from reg_addr\[11:2\]"
}

# bit 16: its read value and not index 0; the value arrives inverted
set value16 [pin_net $read16 A3]
set value16_inverter [driver $value16]
expect_master $value16_inverter INV*
set value16_low [lindex [input_nets $value16_inverter] 0]
set read16_value [use_spare nor2 [center $read16] \
  [list A $value16_low B $index_zero] eco_id_bit16 "ID bit 16 cleared at index 0"]
move_pin $read16 A3 $read16_value

# bit 17: its read value or index 0
set value17 [pin_net $read17 A3]
set read17_value [use_spare ao22 [center $read17] \
  [list A1 $value17 A2 $value17 B1 $index_zero B2 $index_zero] eco_id_bit17 "ID bit 17 set at index 0"]
move_pin $read17 A3 $read17_value

# ERR.SATURATED: every saturation is reported

# The crossbar reported a saturation only while saturation_seen was clear.
# Wherever the report reads the flag's inverted output, it reads a logic 1
# from a spare inverter on its cluster's tie-low instead, so the flag only
# holds itself and feeds its scan chain.
set seen "u_xbar.saturation_seen\$_DFFE_PP_"
set seen_next [d_driver $seen]
set readers {}
foreach iterm [[qn_net $seen] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $seen_next || $pin eq "SI"} {
    continue
  }
  lappend readers [list [$iterm getInst] $pin]
}
if {[llength $readers] != 1} {
  utl::error FLW 980 "functional: the saturation report reads saturation_seen at [llength $readers] pins, one expected"
}
lassign [lindex $readers 0] reader pin
set report_high [use_spare inv [center $reader] {} eco_saturation_report_high \
  "logic 1 for the saturation report's first-saturation term"]
move_pin $reader $pin $report_high

# The shift constraints leave scan_en free, since it switches between shift
# and capture, so its port gets a spare buffer in front of the scan enable
# tree.
set scan_en_port [$block findBTerm scan_en]
set scan_en_loads [[$scan_en_port getNet] getITerms]
set pin_box [[lindex [$scan_en_port getBPins] 0] getBBox]
set pin_center [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set scan_en_buffered [use_spare buf $pin_center [list A [$scan_en_port getNet]] eco_scan_en_buffered \
  "scan_en port buffer"]
foreach iterm $scan_en_loads {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $scan_en_buffered
}

# shift-mode hold: a spare buffer in front of each scan input under the margin
set index 0
foreach end $shift_ends {
  lassign $end pin slack
  if {![dict exists $scan_inputs $pin]} {
    utl::error FLW 981 "functional: shift hold $slack ps at $pin, which is no scan input"
  }
  set flop [dict get $scan_inputs $pin]
  set shifted [use_spare buf [center $flop] [list A [pin_net $flop SI]] eco_shift_hold_$index \
    [format "shift hold of %s at %.2f ps" $pin $slack]]
  move_pin $flop SI $shifted
  incr index
}

# the touched nets lose their wires and are routed again
close $changes
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental

# nets for the route step
set file [open $::env(RESULTS_DIR)/functional_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $file $name
}
close $file
puts "functional: [dict size $touched] nets touched, changes in $::env(RESULTS_DIR)/functional_changes.txt"
log_cmd write_db $::env(RESULTS_DIR)/functional_1_grt.odb
