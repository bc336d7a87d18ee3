#!/bin/sh
# Fail where a stage's log shows a constraint that named nothing or did nothing.
log=$1
if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" "$log"; then
  echo "FAIL: $log: constraints that match nothing"
  exit 1
fi
