# Capacity left to the global router on each layer

# M1 holds the cell pins and the followpins, and M2 the other followpins,
# so both keep most of their tracks for pin access.
set_global_routing_layer_adjustment M1 0.6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M7 0.2

# The history RAM and the bank rows block M1 to M4 side by side, so every
# wire that crosses that wall eastward runs on M6. At 0.2 and at 0.1 the
# routes after repair overflowed by one track on eight edges along the seam
# between them. M6 is a quarter used elsewhere.
set_global_routing_layer_adjustment M6 0.0

# No vias on macro pins that sit close to the macro's own supply rails.
# The hold files' M4 rails start 24 nm behind their signal pins, so a via
# on a pin puts its enclosure within the rails' end-of-line keep-out. Those
# pins are reached on M4 from outside the macro instead. The final DEF is
# written without routing obstructions.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set via_layer [[ord::get_db_tech] findLayer V4]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $masters [$master getName]]} {
    set pin_edge 0
    set rail_start [$master getWidth]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          if {[$mterm getSigType] in {POWER GROUND}} {
            set rail_start [expr {min($rail_start, [$box xMin])}]
          } elseif {[$box xMin] == 0} {
            set pin_edge [expr {max($pin_edge, [$box xMax])}]
          }
        }
      }
    }
    dict set masters [$master getName] [expr {$rail_start - $pin_edge < 0.048 * $dbu ? $rail_start : 0}]
  }
  set reach [dict get $masters [$master getName]]
  if {$reach == 0} {
    continue
  }
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { odb::dbObstruction_create $block $via_layer [$box xMin] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax] }
    MY { odb::dbObstruction_create $block $via_layer [expr {[$box xMax] - $reach}] [$box yMin] [$box xMax] [$box yMax] }
    default { utl::error FLW 941 "grt: [$inst getName] is in [$inst getOrient], not R0 or MY" }
  }
  puts "grt: no vias on the pins of [$inst getName] ([$master getName])"
}

# A variant that repairs its test trees frees the test ports for design
# repair after global routing too (flow/free_test_ports.tcl).
if {[info exists ::env(FREE_TEST_PORTS_IN_REPAIR)] && $::env(FREE_TEST_PORTS_IN_REPAIR) == 1} {
  source [file join [file dirname [info script]] free_test_ports.tcl]
}
