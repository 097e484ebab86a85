#!/usr/bin/env bash
# Floorplan and scan check of a placed DEF: scripts/check_floorplan.sh DEF [CONFIG]
set -euo pipefail
cd "$(dirname "$0")/.."

def=${1:?usage: check_floorplan.sh DEF [CONFIG]}
config=${2:-flow/config.mk}
[ -f "$def" ] || { echo "check_floorplan: no DEF at $def"; exit 1; }
[ -f "$config" ] || { echo "check_floorplan: no flow settings at $config"; exit 1; }

CHECK_DEF=$def CHECK_CONFIG=$config \
  openroad -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/check_floorplan.tcl 2>&1 \
  | grep -v -E '^\[INFO ODB-|^OpenROAD |^Features |^This program |^Components ' 
exit "${PIPESTATUS[0]}"
