#!/bin/sh
# Scan shift simulation hook
# usage: tools/scan_sim.sh FILE_LIST LOG [PLUSARG...]

list=$1
log=$2
shift 2

# Run the netlist from X, without cell timing
# The netlist carries no timescale of its own, so it takes the bench's.
exec poppy sim -f "$list" --top atu_scan_tb -nospecify --timescale 1ns/1ps \
    --threads "${THREADS:-2}" "$@" > "$log" 2>&1
