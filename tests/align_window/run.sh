#!/usr/bin/env bash
# Usage: tests/align_window/run.sh BUILD_DIR [TXS_CLOCKING_SV]
set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [TXS_CLOCKING_SV]" >&2
  exit 2
fi
mkdir -p "$1" || exit 1
build="$(cd "$1" && pwd)"
clocking="$(realpath -m "${2:-$root/rtl/txs_clocking.sv}")"
log="$build/align_window.log"
rm -f "$log" "$build/verilator/align_window_tb"

if [ ! -f "$clocking" ]; then
  echo "FAIL align_window (no file $clocking)"
  exit 1
fi

# root buffer cell of the clock muxes
cells="${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
if [ ! -f "$cells" ]; then
  echo "FAIL align_window (no cell library $cells)"
  exit 1
fi

build_start=$(date +%s.%N)
verilator --binary --timing -j 3 --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module align_window_tb --Mdir "$build/verilator" -o align_window_tb \
  "$here/align_window_tb.sv" "$root/rtl/txs_sync.sv" "$root/rtl/txs_clock_mux.sv" \
  "$root/rtl/txs_clock_source.sv" "$clocking" -v "$cells" \
  > "$build/verilator_build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/verilator/align_window_tb" ]; then
  echo "FAIL align_window build (see $build/verilator_build.log)"
  exit 1
fi

built=$(printf '%.1f' "$(echo "$(date +%s.%N) - $build_start" | bc)")

# every register starts from a random value
start=$(date +%s.%N)
timeout 60 "$build/verilator/align_window_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
rc=$?
took=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")

result="$(grep -E '^ALIGN (PASS|FAIL)' "$log" | tail -n 1)"
grep -E '^align: ' "$log" | tail -n 21
echo "${result:-no result line (exit $rc)}"
if [ "$rc" -eq 0 ] && [ "$result" = "ALIGN PASS" ]; then
  echo "PASS align_window $clocking (build $built s, run $took s)"
  exit 0
fi
echo "FAIL align_window $clocking (build $built s, run $took s, exit $rc)"
exit 1
