#!/bin/sh
# Write a digest of the settings and input files to $1, touching it only when
# the digest changes, so that a stage reruns on content and not on dates.
set -e
stamp=$1
settings=$2
shift 2
digest=$( { printf '%s\n' "$settings"; for file in "$@"; do
  if [ -f "$file" ]; then sha256sum "$file"; else echo "missing $file"; fi
done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "inputs changed: $stamp"
fi
