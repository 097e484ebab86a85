#!/usr/bin/env bash
# One testbench run in Verilator, from the project's root, with the plusargs given: passes on BENCH PASS alone
set -u
out=build/faults/bench
rm -rf "$out"
mkdir -p "$out"
# DESIGN_JSON names another design description, such as a patched copy's.
files=$(DESIGN_JSON=${DESIGN_JSON:-design.json} python3 -c 'import json, os; d = json.load(open(os.environ["DESIGN_JSON"])); print(" ".join(d["files"] + d["bench"]["files"]))')

# The bench's event code comes out as one C++ function of about 95,000 lines, which takes the
# compiler five minutes at -O1 and half a minute at -O0. The runs are short, so -O0 it is.
# The RTL instantiates the kit's clock gate, whose model is in the SEQ file.
verilator --binary --timing --build-jobs "${THREADS:-4}" --output-groups 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module rss_tb --Mdir "$out" -o bench \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tb/macros/*.v $files \
  >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

"$out/bench" "$@" +period_ns=1.12 2>&1 | tee "$out/run.log"
grep -q '^BENCH PASS' "$out/run.log" && ! grep -q -E '^BENCH FAIL|%Error' "$out/run.log"
