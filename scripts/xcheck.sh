#!/bin/bash
# Four-state control output check
# usage: [XCHECK_DESIGN=design.json] [XCHECK_TB=tb/atu_xcheck_tb.sv] scripts/xcheck.sh [--selftest]

work=${XCHECK_WORK:-build/atu/xcheck}
design=${XCHECK_DESIGN:-design.json}
bench=${XCHECK_TB:-tb/atu_xcheck_tb.sv}

fail() {
  echo "FAIL: $*"
  exit 1
}

# List the sources
files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    || fail "cannot read the RTL list from $design"
  echo tb/models/ICGx1_ASAP7_75t_R.sv
  echo tb/models/fakeram7_128x64.sv
  echo tb/models/fakeram_256x64.sv
  echo "$bench"
}

# Simulate one top and return its verdict
simulate() {
  local top=$1
  local extra=$2
  local list=$work/$top.f
  local log=$work/$top.log
  files > "$list" || return 2
  if [ -n "$extra" ]; then
    echo "$extra" >> "$list"
  fi
  echo "xcheck: simulating $top, log in $log"
  tools/xcheck_sim.sh "$list" "$log" "$top"
  local status=$?
  grep -E '^(\[[0-9]+\] (xcheck|unknown)|xcheck:|FAIL:)' "$log"
  if [ $status -eq 0 ] && grep -qx PASS "$log"; then
    return 0
  fi
  # A run that never reached the end of the bench is no verdict.
  grep -q '^xcheck: [0-9]* cycles' "$log" || return 2
  return 1
}

mkdir -p "$work" || fail "cannot make $work"
for file in "$design" "$bench" tests/cases/xcheck_x_input.sv tb/models/ICGx1_ASAP7_75t_R.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# Require the bad input to fail
if [ "$1" = "--selftest" ]; then
  simulate xcheck_x_input tests/cases/xcheck_x_input.sv
  status=$?
  [ $status -eq 2 ] && fail "the bad-input run did not finish, see $work/xcheck_x_input.log"
  [ $status -eq 0 ] && fail "X on rq1_req_valid reached no control output"
  grep -q 'unknown control outputs:.*_\(valid\|ready\)' "$work/xcheck_x_input.log" \
    || fail "X on rq1_req_valid reached no valid or ready, see $work/xcheck_x_input.log"
  echo "xcheck: the bad input was caught"
  echo PASS
  exit 0
fi

# Check the design
echo "xcheck: RTL from $design"
simulate atu_xcheck_tb
status=$?
[ $status -eq 2 ] && fail "the run did not finish, see $work/atu_xcheck_tb.log"
[ $status -eq 0 ] || fail "a control output is unknown after reset, see $work/atu_xcheck_tb.log"
echo PASS
