#!/usr/bin/env bash
# Floorplan and scan check of a placed DEF: scripts/check_floorplan.sh DEF [VARIANT_CONFIG]
# The flow's settings are flow/config.mk, and a variant's file (such as
# flow/compact.mk) is read after it.
set -euo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: check_floorplan.sh DEF [VARIANT_CONFIG]}
config="flow/config.mk${2:+ $2}"
[ -f "$def" ] || { echo "check_floorplan: no DEF at $def"; exit 1; }
for file in $config; do
  [ -f "$file" ] || { echo "check_floorplan: no flow settings at $file"; exit 1; }
done

CHECK_DEF=$def CHECK_CONFIG=$config \
  openroad -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/check_floorplan.tcl 2>&1 \
  | grep -v -E '^\[INFO ODB-|^OpenROAD |^Features |^This program |^Components ' 
exit "${PIPESTATUS[0]}"
