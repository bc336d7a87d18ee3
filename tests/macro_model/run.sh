#!/usr/bin/env bash
# Checks the macro simulation models: a second write replaces the first,
# a read during a write returns the old word, and disabled ports hold.
set -u
cd "$(dirname "$0")/../.."
build="${1:-/var/cache/sayama/work/bench/macro_model}"
mkdir -p "$build"
files=(sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v tests/macro_model/macro_tb.sv)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module macro_tb \
  "${files[@]}" --Mdir "$build/verilator" -o macro_tb > "$build/build.log" 2>&1 &&
  "$build/verilator/macro_tb" > "$build/verilator.log" 2>&1
tools/sim4.sh macro_tb 1 "${files[@]}" > "$build/four_state.log" 2>&1

status=0
for sim in verilator four_state; do
  if [ "$(grep -c '^MACRO PASS' "$build/$sim.log" 2>/dev/null)" = "1" ]; then
    echo "PASS macro models ($sim)"
  else
    echo "FAIL macro models ($sim)"
    grep 'MACRO ERROR' "$build/$sim.log" 2>/dev/null
    status=1
  fi
done
exit $status
