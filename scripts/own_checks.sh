#!/usr/bin/env bash
# The project's own checks on one outline's final layout:
#   own_checks.sh base NETLIST FINAL_DEF PLACED_DEF
#   own_checks.sh reshape NETLIST FINAL_DEF BASE_FINAL_DEF
#   own_checks.sh eco NETLIST FINAL_DEF START_DEF
#   own_checks.sh reshape_eco NETLIST FINAL_DEF START_DEF
#   own_checks.sh fast NETLIST FINAL_DEF PLACED_DEF (with GRADE=fast)
#   own_checks.sh fast_reshape NETLIST FINAL_DEF BASE_FINAL_DEF (with GRADE=fast)
#   own_checks.sh compact NETLIST FINAL_DEF PLACED_DEF (with GRADE=compact)
#   own_checks.sh low_power NETLIST FINAL_DEF PLACED_DEF (with GRADE=low_power)
set -u
cd "$(dirname "$0")/.."
outline=${1:?usage: own_checks.sh base|reshape|eco|reshape_eco|fast|fast_reshape|compact|low_power NETLIST FINAL_DEF PLACED_DEF|BASE_FINAL_DEF|START_DEF}
netlist=${2:?}
final_def=${3:?}
other_def=${4:?}
log=build/checks/own/$outline
mkdir -p "$log"
passed=0
failed=0

# the RTL files that patches change, in a patched copy
patched_rtl() {
  local copy=$1
  shift
  sed -n 's|^+++ b/\(rtl/.*\)|\1|p' "$@" | sort -u | sed "s|^|$copy/|" | tr '\n' ' '
}

check() {
  local name=$1
  shift
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "own $outline: $name passed"
  else
    failed=$((failed + 1))
    echo "own $outline: $name FAILED, last lines of $log/$name.log:"
    tail -n 20 "$log/$name.log"
  fi
}

case $outline in
  base)
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_final
    check xprop make -s check-xprop
    check clock make -s check-clock CLOCK_DEF="$final_def"
    check vt make -s check-vt VT_DESIGN="$final_def"
    check floorplan make -s check-floorplan PLACED_DEF="$other_def"
    check spares make -s check-spares SPARES_DEF="$final_def" SPARES_REPORT="$log/spares_report.txt"
    ;;
  reshape)
    # The four-state reset check runs on the RTL, which the reshape keeps,
    # so it runs with the base alone.
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_reshape
    check clock make -s check-clock CLOCK_DEF="$final_def" CLOCK_SPEF="${final_def%.def}.spef" \
      CLOCK_DIR=build/checks/clock_reshape
    check vt make -s check-vt VT_DESIGN="$final_def"
    check reshape make -s check-reshape RESHAPE_BASE_DEF="$other_def" RESHAPE_CHECK_DEF="$final_def"
    check equiv make -s equiv-reshape RESHAPE_CHECK_DEF="$final_def"
    check spares make -s check-spares SPARES_DEF="$final_def" SPARES_BASE_DEF="$other_def" \
      SPARES_REPORT="$log/spares_report.txt"
    ;;
  eco | reshape_eco)
    # The functional patch against its start, the outline's 1.1 layout. The
    # four-state check runs on the patched RTL with the base ECO alone.
    spare_outline=base
    if [ "$outline" = eco ]; then
      check xprop make -s check-xprop XPROP_REPLACE="$(patched_rtl build/eco/src eco/rtl.patch eco/saturation.patch)" \
        XPROP_DIR=build/checks/xprop_eco
    else
      spare_outline=reshape
    fi
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR="build/checks/scan_$outline"
    check clock make -s check-clock CLOCK_DEF="$final_def" CLOCK_SPEF="${final_def%.def}.spef" \
      CLOCK_DIR="build/checks/clock_$outline"
    check vt make -s check-vt VT_DESIGN="$final_def"
    check masks make -s check-masks MASKS_DEF="$final_def" MASKS_START_DEF="$other_def" \
      MASKS_REPORT="$log/masks_report.txt"
    check spares make -s spare-eco-report OUTLINE="$spare_outline" SPARES_ECO_DEF="$final_def" \
      SPARES_ECO_START_DEF="$other_def" SPARES_ECO_REPORT="$log/spares_report.txt"
    ;;
  fast)
    # The 1 GHz grade (GRADE=fast) of the patched RTL. The four-state check
    # runs on that RTL with the base alone.
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_fast
    check xprop make -s check-xprop XPROP_REPLACE="$(patched_rtl build/fast/eco/src eco/rtl.patch eco/saturation.patch)" \
      XPROP_DIR=build/checks/xprop_fast
    check clock make -s check-clock CLOCK_DEF="$final_def" CLOCK_SPEF="${final_def%.def}.spef" \
      CLOCK_DIR=build/checks/clock_fast
    check vt make -s check-vt VT_DESIGN="$final_def"
    check floorplan make -s check-floorplan PLACED_DEF="$other_def"
    check spares make -s check-spares SPARES_DEF="$final_def" SPARES_REPORT="$log/spares_report.txt"
    ;;
  fast_reshape)
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_fast_reshape
    check clock make -s check-clock CLOCK_DEF="$final_def" CLOCK_SPEF="${final_def%.def}.spef" \
      CLOCK_DIR=build/checks/clock_fast_reshape
    check vt make -s check-vt VT_DESIGN="$final_def"
    check reshape make -s check-reshape RESHAPE_BASE_DEF="$other_def" RESHAPE_CHECK_DEF="$final_def"
    check equiv make -s equiv-reshape RESHAPE_CHECK_DEF="$final_def"
    check pins make -s check-pins PINS_DEF="$final_def"
    check spares make -s check-spares SPARES_DEF="$final_def" SPARES_BASE_DEF="$other_def" \
      SPARES_REPORT="$log/spares_report.txt"
    ;;
  compact)
    # The compact outline (GRADE=compact) of the patched RTL. The four-state
    # check runs on that RTL, and the pins are held to the 893 MHz base's
    # sides, layers and order.
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_compact
    check xprop make -s check-xprop XPROP_REPLACE="$(patched_rtl build/compact/eco/src eco/rtl.patch eco/saturation.patch)" \
      XPROP_DIR=build/checks/xprop_compact
    check clock make -s check-clock CLOCK_DEF="$final_def" CLOCK_SPEF="${final_def%.def}.spef" \
      CLOCK_DIR=build/checks/clock_compact
    check vt make -s check-vt VT_DESIGN="$final_def"
    check floorplan make -s check-floorplan PLACED_DEF="$other_def"
    check pins make -s check-pins PINS_DEF="$final_def"
    check spares make -s check-spares SPARES_DEF="$final_def" SPARES_REPORT="$log/spares_report.txt"
    ;;
  low_power)
    # The low-power derivative (GRADE=low_power) in the base outline. The
    # four-state check runs on its RTL, the clock check counts the sinks
    # behind the gates, and pins and macros are held to the base's.
    patched=$(patched_rtl build/low_power/eco/src eco/rtl.patch eco/low_power.patch eco/saturation.patch)
    check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_low_power
    check xprop make -s check-xprop XPROP_REPLACE="$(echo $patched)" XPROP_DIR=build/checks/xprop_low_power
    check clock make -s check-clock CLOCK_DEF="$final_def" CLOCK_SPEF="${final_def%.def}.spef" \
      CLOCK_DIR=build/checks/clock_low_power
    check vt make -s check-vt VT_DESIGN="$final_def"
    check floorplan make -s check-floorplan PLACED_DEF="$other_def"
    check pins make -s check-pins PINS_DEF="$final_def"
    check macros make -s check-macros MACROS_DEF="$final_def"
    check spares make -s check-spares SPARES_DEF="$final_def" SPARES_REPORT="$log/spares_report.txt"
    ;;
  *)
    echo "own_checks.sh: no outline $outline"
    exit 2
    ;;
esac
echo "own $outline: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
