#!/bin/sh
# Four-state simulation hook
# usage: tools/xcheck_sim.sh FILE_LIST LOG TOP [PLUSARG...]

list=$1
log=$2
top=$3
shift 3

# Run the RTL in four states from X
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps \
    --threads "${THREADS:-4}" "$@" > "$log" 2>&1
