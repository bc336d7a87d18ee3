#!/usr/bin/env bash
# Builds and runs the Murphi models with rumur. Exits non-zero if a model
# finds an error, fails to build or does not finish.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD_DIR:-$here/../../build/murphi}
threads=4
limit=300

if ! command -v rumur > /dev/null; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 2
fi
mkdir -p "$build" || exit 2
build=$(cd "$build" && pwd)

status=0
for model in ownership bank_pipeline; do
  log=$build/$model.log
  if ! rumur --threads "$threads" --output "$build/$model.c" "$here/$model.m"; then
    echo "$model: rumur failed" >&2
    status=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread; then
    echo "$model: compile failed" >&2
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$model" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -E 'states, .* rules fired' "$log" | sed 's/^[[:space:]]*//')

  if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$model: pass, $explored (${seconds} s wall)"
  else
    echo "$model: FAIL (exit $rc), $explored (${seconds} s wall), log $log"
    grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*/  /'
    status=1
  fi
done
exit $status
