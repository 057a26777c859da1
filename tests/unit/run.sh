#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Builds and runs the datapath unit testbenches
# ----------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
build=${UNIT_BUILD_DIR:-${TMPDIR:-/tmp}/srstrack-unit}
mkdir -p "$build"

status=0
for unit in lane accumulator coefficient; do
  log=$build/$unit.log
  if verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module "${unit}_tb" \
       -Mdir "$build/$unit" "$rtl/$unit.sv" "$here/${unit}_tb.sv" > "$log" 2>&1 \
     && "$build/$unit/V${unit}_tb" >> "$log" 2>&1 \
     && grep -q '^UNIT PASS' "$log"; then
    echo "$unit: UNIT PASS"
  else
    echo "$unit: UNIT FAIL, log in $log"
    status=1
  fi
done

exit $status
