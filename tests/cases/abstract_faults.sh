#!/bin/bash
# Abstract check on faulty abstracts
# usage: tests/cases/abstract_faults.sh [LEF [DEF]]

lef=${1:-build/atu/handoff/atu.lef}
def=${2:-build/atu/6_final.def}
work=${ABSTRACT_WORK:-build/atu/abstract_faults}
[ -f "$lef" ] || { echo "abstract_faults: missing $lef"; exit 1; }
mkdir -p "$work"

# Cover the keep-out on M5
awk '/^  OBS/ { obs = 1 }
  { print }
  obs && $0 == "    LAYER M5 ;" { print "      RECT 110.000 90.000 120.000 100.000 ;" }' \
  "$lef" > "$work/keepout_covered.lef"

# Move the first M4 pin to M7
awk '!done && /^  PIN / { pin = 1 }
  pin && !done && $0 == "      LAYER M4 ;" { $0 = "      LAYER M7 ;"; done = 1 }
  { print }' "$lef" > "$work/pin_on_m7.lef"

# Cover the corridor on M7
awk '/^  OBS/ { obs = 1 }
  { print }
  obs && $0 == "    LAYER M7 ;" { print "      RECT 118.400 120.000 119.200 130.000 ;" }' \
  "$lef" > "$work/corridor_covered.lef"

# Leave M3 unblocked
awk '/^  OBS/ { obs = 1 }
  obs && /^    LAYER / { skip = ($0 == "    LAYER M3 ;") }
  !skip { print }' "$lef" > "$work/m3_open.lef"

# Expect the check to fail on each, for its own reason
status=0
while read -r case reason; do
  if cmp -s "$lef" "$work/$case.lef"; then
    echo "abstract_faults: $case left the abstract unchanged"
    status=1
    continue
  fi
  echo "abstract_faults: checking $case"
  if ABSTRACT_LEF=$work/$case.lef ABSTRACT_DEF=$def openroad -exit -no_splash scripts/check_abstract.tcl \
      > "$work/$case.log" 2>&1; then
    echo "abstract_faults: the check passed $case"
    status=1
    continue
  fi
  grep 'check_abstract: FAIL' "$work/$case.log" | head -n 3
  if grep -q "check_abstract: FAIL .*$reason" "$work/$case.log"; then
    echo "abstract_faults: $case fails as it should"
  else
    echo "abstract_faults: $case failed, but not with '$reason'"
    status=1
  fi
done <<'CASES'
keepout_covered covers the keep-out
pin_on_m7 pin [^ ]* has
corridor_covered the corridor .* is covered on M7
m3_open obstructions on
CASES
exit $status
