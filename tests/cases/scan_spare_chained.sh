#!/bin/bash
# Scan check with a spare flop in a chain
# usage: tests/cases/scan_spare_chained.sh [NETLIST [CHAIN_FILE]]

netlist=${1:-build/atu/6_final.v}
chain_file=${2:-build/atu/scan_chains.txt}
work=${SCAN_WORK:-build/atu/scan_spare_chained}
mkdir -p "$work"

# Put the first spare flop of the netlist in place of the last flop of chain 5
spare=$(grep -m1 -oE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ spare_[a-z0-9_]+' "$netlist" | awk '{print $2}')
[ -n "$spare" ] || { echo "scan_spare_chained: no spare flop in $netlist"; exit 1; }
echo "scan_spare_chained: listing $spare in chain 5"
awk -v spare="$spare" '$1 == 5 { last = NR } { line[NR] = $0 }
  END { for (i = 1; i <= NR; i++) { if (i == last) { split(line[i], f, " "); print f[1], f[2], spare } else print line[i] } }' \
  "$chain_file" > "$work/chains.txt"

# Expect the scan check to fail
SCAN_WORK=$work scripts/scan_shift.sh "$netlist" "$work/chains.txt"
if [ $? -eq 0 ]; then
  echo "scan_spare_chained: the scan check passed a chain with a spare flop"
  exit 1
fi
echo "scan_spare_chained: the scan check failed as it should"
