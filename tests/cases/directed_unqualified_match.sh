#!/bin/sh
# Case g1 on a way match without its valid bit
# usage: tests/cases/directed_unqualified_match.sh
cd "$(dirname "$0")/../.."
work=${MATCH_WORK:-build/directed-unqualified-match}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# Find the way match that is qualified by a valid bit
pattern='[A-Za-z_0-9]+\[way\] *&& *([A-Za-z_0-9]+\[way\]\.ctx *==)'
count=$(cat "$work"/rtl/*.sv | grep -Ec "$pattern")
if [ "$count" -ne 1 ]; then
  echo "directed_unqualified_match: expected one valid-qualified way match in rtl/, found $count"
  echo "directed_unqualified_match: the compare has changed, so update the edit pattern"
  exit 1
fi
file=$(grep -El "$pattern" "$work"/rtl/*.sv)
echo "directed_unqualified_match: in $(basename "$file"):"
grep -E "$pattern" "$file" | sed 's/^ */  before: /'

# Match every way whose tag equals, valid or not
sed -Ei "s/$pattern/\\1/" "$file"
if grep -Eq "$pattern" "$file"; then
  echo "directed_unqualified_match: the edit left the valid bit in place"
  exit 1
fi
diff "rtl/$(basename "$file")" "$file" | sed -n 's/^> */  after:  /p'

# Expect case g1 of the shootdown run to fail, and a build failure to prove nothing
# The run goes on past its first error, because its own sequence fails ahead of the case.
RTL_DIR="$work/rtl" RUNS_WORK="$work/bench" PLUSARGS=+verilator+error+limit+1000 scripts/bench_runs.sh shootdown
status=$?
if [ $status -eq 2 ]; then
  echo "directed_unqualified_match: the copy did not build"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "directed_unqualified_match: the shootdown run passed with an unqualified way match"
  exit 1
fi

# Accept only a failure of the case itself
failure='^(BENCH FAIL|\[[0-9]+\] MISMATCH) g1: '
if ! grep -Eq "$failure" "$work/bench/shootdown.log"; then
  echo "directed_unqualified_match: the shootdown run failed, but not in case g1"
  exit 1
fi
grep -E "$failure" "$work/bench/shootdown.log" | sed 's/^/  /'
echo "directed_unqualified_match: case g1 of the shootdown run failed as it should"
