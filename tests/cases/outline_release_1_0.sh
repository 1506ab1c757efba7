#!/bin/bash
# Outline check on the release 1.0 layout
# usage: tests/cases/outline_release_1_0.sh [GDS DEF]

release=8534506
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=${OUTLINE_CASE_WORK:-$repo/build/outline_release_1_0}
gds=$1
def=$2

# Rebuild release 1.0 from the history
# The release's own checkout and build folder stay under build/, so that
# nothing tracked is touched.
if [ -z "$gds" ]; then
  echo "outline_release_1_0: building release $release in $work/source"
  rm -rf "$work/source"
  mkdir -p "$work/source"
  git -C "$repo" archive "$release" | tar -x -C "$work/source" || { echo "outline_release_1_0: cannot unpack $release"; exit 1; }
  make -C "$work/source" BUILD="$work/atu" THREADS="${THREADS:-4}" final > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; echo "outline_release_1_0: release $release did not build"; exit 1; }
  gds=$work/atu/6_final.gds
  def=$work/atu/6_final.def
fi
for file in "$gds" "$def"; do
  [ -f "$file" ] || { echo "outline_release_1_0: missing $file"; exit 1; }
done

# Run today's check, which must fail on the shapes past the die
mkdir -p "$work"
log=$work/check_outline.log
echo "outline_release_1_0: checking $gds, log in $log"
cd "$repo"
if klayout -zz -r scripts/check_outline.py -rd gds_file="$gds" -rd def_file="$def" > "$log" 2>&1; then
  echo "outline_release_1_0: the release 1.0 layout passed the outline check"
  exit 1
fi
grep 'past the die outline' "$log"
if ! grep -q '^check_outline: FAIL [0-9]* shapes past the die outline' "$log" \
  || ! grep -q '^check_outline: FAIL 70/0 (M7): .* past the die outline' "$log"; then
  grep '^check_outline: FAIL' "$log"
  echo "outline_release_1_0: the release 1.0 layout failed for another reason"
  exit 1
fi
echo "outline_release_1_0: the release 1.0 layout fails the outline check as it must"
