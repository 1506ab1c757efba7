#!/bin/bash
# Scan shift check
# usage: scripts/scan_shift.sh [NETLIST [CHAIN_FILE]]

netlist=${1:-build/atu/6_final.v}
chain_file=${2:-build/atu/scan_chains.txt}
work=${SCAN_WORK:-build/atu/scan_shift}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
chain_count=16
spare_prefix=spare_

fail() {
  echo "FAIL: $*"
  exit 1
}

# Check the inputs
for file in "$netlist" "$chain_file" tb/atu_scan_tb.sv tb/models/fakeram7_128x64.sv \
    tb/models/fakeram_256x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done
model_dir=$platform/verilog/stdcell
[ -d "$model_dir" ] || fail "missing cell models in $model_dir"
mkdir -p "$work" || fail "cannot make $work"
echo "scan_shift: netlist $netlist, chains $chain_file"

# Read the chain lengths
# Every line but the heading is "chain position instance", with the positions
# of each chain counting up from 0.
lengths=$(awk -v chains=$chain_count '
  /^#/ { next }
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ {
    print "unparsed line " NR ": " $0; bad = 1; exit
  }
  $1 >= chains { print "chain " $1 " out of range on line " NR; bad = 1; exit }
  $2 != count[$1] + 0 { print "chain " $1 " skips to position " $2 " on line " NR; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < chains; chain++) {
      if (count[chain] == 0) { print "chain " chain " is empty"; exit 1 }
      printf "%d ", count[chain]
    }
  }' "$chain_file") || fail "$chain_file: $lengths"
read -r -a length <<< "$lengths"
listed=0
longest=0
plusargs=()
for chain in "${!length[@]}"; do
  listed=$((listed + length[chain]))
  [ "${length[chain]}" -gt "$longest" ] && longest=${length[chain]}
  plusargs+=("+length$chain=${length[chain]}")
done
echo "FIGURE scan_chains ${#length[@]}"
echo "FIGURE scan_flops $listed"
echo "FIGURE scan_longest_chain $longest"

# Match the chains against the netlist
# A chain file older than the netlist would shift the wrong lengths. The
# spare flops are scan flops that stay outside the chains.
flop_pattern='^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ '
found=$(grep -E "$flop_pattern" "$netlist" | grep -cv " $spare_prefix")
spares=$(grep -cE "$flop_pattern$spare_prefix" "$netlist")
echo "FIGURE scan_spare_flops $spares"
[ "$found" -eq "$listed" ] || fail "$netlist has $found scan flops besides the spares, $chain_file lists $listed"
chained=$(awk -v prefix="$spare_prefix" '!/^#/ && index($3, prefix) == 1' "$chain_file" | head -n 1)
[ -z "$chained" ] || fail "$chain_file puts spare flop ${chained##* } in chain ${chained%% *}"

# Make the cell models of every flavour
# The kit ships behavioural models of the R cells only. The L and SL cells
# share their functions, so each copy takes the other suffix and leaves out
# the primitives, which the R copy already defines.
models=$work/cells
mkdir -p "$models"
cat "$model_dir"/asap7sc7p5t_*_RVT_*.v "$model_dir"/empty.v > "$models/cells_R.v" \
  || fail "cannot read the cell models in $model_dir"
for flavour in L SL; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$models/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$models/cells_$flavour.v"
done

# List the sources
cat > "$work/files.f" <<EOF
$models/cells_R.v
$models/cells_L.v
$models/cells_SL.v
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x64.sv
$netlist
tb/atu_scan_tb.sv
EOF

# Shift through every chain
log=$work/scan_shift.log
echo "scan_shift: simulating, log in $log"
tools/scan_sim.sh "$work/files.f" "$log" "${plusargs[@]}" "+seed=${SCAN_SEED:-1}"
status=$?
grep -E '^(scan:|FIGURE)' "$log"

# Report the result
if [ $status -ne 0 ]; then
  reason=$(grep -m1 '^FAIL: ' "$log" | sed 's/^FAIL: //')
  fail "${reason:-simulation exited with $status, see $log}"
fi
grep -qx PASS "$log" || fail "no PASS in $log"
echo PASS
