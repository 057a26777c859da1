#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  The simulator fault's reduction in Verilator
# ----------------------------------------------------------------------------
# Usage: run.sh OUT
# Builds the bench three times with sign-off's Verilator options: as it is,
# with constant clock delays, and with the decode behind a register term.
# Prints one RESULT line for each case and start.

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$1
mkdir -p "$out"
status=0

build() {
  local name=$1
  shift
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/$name" --cc --main --exe --prefix Vbench --top-module bench \
    -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 "$@" \
    "$here/design.sv" "$here/bench.sv" > "$out/$name.build.log" 2>&1 &&
  make -s -C "$out/$name" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/$name.compile.log" 2>&1
}

for case in as_built:"" constant_delays:-DCONSTANT_DELAY decode_behind_register:-DDECODE_BEHIND_REGISTER; do
  name=${case%%:*}
  if ! build "$name" ${case#*:}; then
    echo "$name: build failed, see $out/$name.build.log"
    status=1
    continue
  fi
  for start in "seed1:+verilator+rand+reset+2 +verilator+seed+1" "seed2:+verilator+rand+reset+2 +verilator+seed+2" \
               "ones:+verilator+rand+reset+1"; do
    result=$("$out/$name/bench" ${start#*:} 2>&1 | grep -m 1 '^RESULT')
    if [ -z "$result" ]; then
      echo "$name from ${start%%:*}: no result"
      status=1
    else
      echo "$name from ${start%%:*}: $result"
    fi
  done
done
exit $status
