#!/usr/bin/env bash
# One testbench test in Verilator from three start states of the registers
# that no reset sets: all zeros, all ones and random (seed 7). From the
# project's root, with the plusargs given (such as +test=workload). Each run
# passes on BENCH PASS alone; the script prints each start's result and its
# first failure, counts the starts whose first failure is an assertion, and
# passes only if all three runs pass.
set -u
out=build/faults/bench_starts
rm -rf "$out"
mkdir -p "$out"
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# As tests/cases/faults/bench_run.sh, with --x-initial unique so that the
# start values follow +verilator+rand+reset at run time.
verilator --binary --timing --x-initial unique --build-jobs "${THREADS:-4}" --output-groups 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module rss_tb --Mdir "$out" -o bench \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/macros/*.v $files \
  >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

failed=0
asserted=0
for start in zeros:0 ones:1 random:2; do
  name=${start%%:*}
  "$out/bench" "$@" +period_ns=1.12 +verilator+rand+reset+${start##*:} +verilator+seed+7 >"$out/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q -E '^BENCH FAIL|%Error' "$out/$name.log"; then
    echo "bench start $name: pass"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -E '%Error|^BENCH FAIL' "$out/$name.log" || echo "no BENCH PASS line")
    echo "bench start $name: FAIL, first failure: $first"
    case $first in *"Assertion failed"*) asserted=$((asserted + 1)) ;; esac
  fi
done
echo "bench starts: $failed of 3 starts failed, $asserted of them first at an assertion"
[ "$failed" -eq 0 ]
