#!/usr/bin/env bash
# Landing checks: sign-off's source groups, the patched bench,
# the flow through global placement, equivalence, early sign-off, the
# floorplan check and the spare cells, the 1 GHz grade's placement with its
# early sign-off, and the placement of the compact outline and of the
# low-power derivative, each with its early sign-off and floorplan check.
set -u
cd "$(dirname "$0")/.."

log=build/ci
rm -rf "$log"
mkdir -p "$log"
steps=()

# each step runs in the background and leaves its exit status beside its log
start() {
  local name=$1
  shift
  steps+=("$name")
  ( local begin=$SECONDS
    "$@" >"$log/$name.log" 2>&1
    echo $? >"$log/$name.rc"
    echo "ci: $name finished in $((SECONDS - begin)) s" ) &
}

run() {
  start "$@"
  wait $!
}

# tools that the checks need
for tool in python3 verilator signoff openroad make; do
  command -v "$tool" >/dev/null || { echo "ci: $tool is missing"; exit 1; }
done
make -s tools-check || exit 1

# the 1 GHz grade through global placement and its early sign-off
fast_grade() {
  make -s GRADE=fast place && make -s GRADE=fast signoff-early
}

# the compact outline through global placement, its early sign-off and its
# floorplan check
compact_outline() {
  make -s GRADE=compact place && make -s GRADE=compact signoff-early && make -s GRADE=compact check-floorplan
}

# the low-power derivative through global placement, its early sign-off
# and its floorplan check
low_power_outline() {
  make -s GRADE=low_power place && make -s GRADE=low_power signoff-early && make -s GRADE=low_power check-floorplan
}

# sources only, beside the flow
start signoff-sources make -s signoff-ci
start signoff-eco-bench make -s signoff-eco-ci
start lint make -s lint
start fast-place-early fast_grade
start compact-place-early compact_outline
start low-power-place-early low_power_outline

# flow through global placement, then its checks side by side
run synth make -s synth
if [ "$(cat "$log/synth.rc")" = 0 ]; then
  run place make -s place
fi
if [ -f "$log/place.rc" ] && [ "$(cat "$log/place.rc")" = 0 ]; then
  start check-placed make -s check-placed
  start equiv-placed make -s equiv-placed
  start signoff-early make -s signoff-early
  start check-floorplan make -s check-floorplan
  start check-spares make -s check-spares
  start check-spares-inputs make -s check-spares-inputs
elif [ ! -f "$log/place.rc" ]; then
  steps+=(place)
fi
wait

passed=0
failed=0
for name in "${steps[@]}"; do
  if [ -f "$log/$name.rc" ] && [ "$(cat "$log/$name.rc")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of $log/$name.log:"
    tail -n 40 "$log/$name.log" 2>/dev/null
  fi
done
for name in check-floorplan signoff-early signoff-sources signoff-eco-bench fast-place-early compact-place-early \
  low-power-place-early; do
  [ -f "$log/$name.log" ] && grep -E "^(ok|FAIL) |^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures" "$log/$name.log"
done
for name in check-spares check-spares-inputs; do
  [ -f "$log/$name.log" ] && grep -E "^spares: |^MISS |^bad inputs: " "$log/$name.log"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
