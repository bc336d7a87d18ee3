#!/usr/bin/env bash
# Four-state simulation: tools/sim4.sh TOP SEED SOURCES_AND_PLUSARGS...
# Compiles and runs at once; exits non-zero on an error or a failed assertion.
set -u
top="$1"
seed="$2"
shift 2
exec poppy sim "$@" --timescale 1ns/1ps --top "$top" --seed "$seed"
