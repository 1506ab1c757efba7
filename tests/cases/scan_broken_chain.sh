#!/bin/bash
# Scan check on a broken chain
# usage: tests/cases/scan_broken_chain.sh [NETLIST [CHAIN_FILE]]

netlist=${1:-build/atu/6_final.v}
chain_file=${2:-build/atu/scan_chains.txt}
work=${SCAN_WORK:-build/atu/scan_broken_chain}
mkdir -p "$work"

# Pick the middle flop of chain 5
flop=$(awk '$1 == 5 { names[$2] = $3; count++ } END { if (count) print names[int(count / 2)] }' "$chain_file")
[ -n "$flop" ] || { echo "scan_broken_chain: no chain 5 in $chain_file"; exit 1; }
echo "scan_broken_chain: tying SI of $flop low"

# Tie its scan input low in a copy of the netlist
awk -v name="\\\\$flop " '
  index($0, name) { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 }
  inside && /;/ { inside = 0 }
  { print }
  END { if (!done) exit 1 }' "$netlist" > "$work/broken.v" \
  || { echo "scan_broken_chain: $flop not found in $netlist"; exit 1; }

# Expect the scan check to fail
SCAN_WORK=$work scripts/scan_shift.sh "$work/broken.v" "$chain_file"
if [ $? -eq 0 ]; then
  echo "scan_broken_chain: the scan check passed a broken chain"
  exit 1
fi
echo "scan_broken_chain: the scan check failed as it should"
