#!/usr/bin/env bash
# The project's own checks on the final layout: own_checks.sh NETLIST FINAL_DEF PLACED_DEF
set -u
cd "$(dirname "$0")/.."
netlist=${1:?usage: own_checks.sh NETLIST FINAL_DEF PLACED_DEF}
final_def=${2:?}
placed_def=${3:?}
log=build/checks/own
mkdir -p "$log"
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "own: $name passed"
  else
    failed=$((failed + 1))
    echo "own: $name FAILED, last lines of $log/$name.log:"
    tail -n 20 "$log/$name.log"
  fi
}

check scan make -s check-scan SCAN_NETLIST="$netlist" SCAN_DIR=build/checks/scan_final
check xprop make -s check-xprop
check clock make -s check-clock CLOCK_DEF="$final_def"
check vt make -s check-vt VT_DESIGN="$final_def"
check floorplan make -s check-floorplan PLACED_DEF="$placed_def"
echo "own: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
