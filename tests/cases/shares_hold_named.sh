#!/bin/bash
# Cell share check with the flops named as hold buffers
# usage: tests/cases/shares_hold_named.sh [DEF]

def_file=${1:-build/atu/6_final.def}
work=${SHARES_WORK:-build/atu/shares_hold_named}
mkdir -p "$work"
[ -f "$def_file" ] || { echo "shares_hold_named: missing $def_file"; exit 1; }

# Give every scan flop the hold prefix in a copy of the layout
# The first pass collects the names from COMPONENTS, the second renames them
# there and in the connections of NETS.
echo "shares_hold_named: renaming the flops in a copy of $def_file"
awk '
  /^COMPONENTS/ { section = "components" }
  /^NETS/ { section = "nets" }
  /^END / { section = "" }
  FNR == NR { if (section == "components" && $1 == "-" && $3 ~ /^SDFH/) flop[$2] = "hold" (9000000 + count++); next }
  section == "components" && $1 == "-" && ($2 in flop) { $2 = flop[$2] }
  section == "nets" { for (i = 1; i < NF; i++) if ($i == "(" && ($(i + 1) in flop)) $(i + 1) = flop[$(i + 1)] }
  { print }' "$def_file" "$def_file" > "$work/hold_named.def"

# Expect the share check to fail
SHARES_DEF=$work/hold_named.def openroad -exit -no_splash scripts/cell_shares.tcl | grep -E '^(cell_shares|FIGURE|PASS|FAIL)'
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "shares_hold_named: the share check passed a layout with flops named as hold buffers"
  exit 1
fi
echo "shares_hold_named: the share check failed as it should"
