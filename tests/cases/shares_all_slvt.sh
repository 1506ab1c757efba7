#!/bin/bash
# Cell share check on an all-SLVT layout
# usage: tests/cases/shares_all_slvt.sh [DEF]

def_file=${1:-build/atu/6_final.def}
work=${SHARES_WORK:-build/atu/shares_all_slvt}
mkdir -p "$work"
[ -f "$def_file" ] || { echo "shares_all_slvt: missing $def_file"; exit 1; }

# Swap every R cell for its SL twin in a copy of the layout
echo "shares_all_slvt: swapping R cells to SL in a copy of $def_file"
sed 's/\(_ASAP7_75t\)_R /\1_SL /' "$def_file" > "$work/all_slvt.def"

# Expect the share check to fail
SHARES_DEF=$work/all_slvt.def openroad -exit -no_splash scripts/cell_shares.tcl | grep -E '^(cell_shares|FIGURE|PASS|FAIL)'
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "shares_all_slvt: the share check passed an all-SLVT layout"
  exit 1
fi
echo "shares_all_slvt: the share check failed as it should"
