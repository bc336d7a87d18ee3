#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset and
# alignment. With --bad it runs with the divider left unaligned, which must fail.
set -u
cd "$(dirname "$0")/../.."
args=()
[ "${1:-}" = "--bad" ] && args+=(+bad=align)
cells=()
for f in "${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}"/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$f" ] && cells+=(-v "$f")
done
files=()
while read -r f; do
  case "$f" in tb/*|model/*) ;; *) files+=("$f") ;; esac
done < tb/files.f
log=$(mktemp)
tools/sim4.sh xcheck_tb 1 "${files[@]}" tests/xcheck/xcheck_tb.sv "${cells[@]}" \
  "${args[@]}" > "$log" 2>&1
cat "$log" | grep -e XCHECK -e error | head -20
if grep -q '^XCHECK PASS' "$log"; then rm -f "$log"; exit 0; fi
rm -f "$log"
exit 1
