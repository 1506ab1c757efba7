#!/bin/sh
# Directed testbench
# usage: scripts/bench_directed.sh [TEST ...]
# RTL_DIR replaces rtl/ in the design's file list, DIRECTED_WORK the build folder.
set -e
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
work=${DIRECTED_WORK:-build/bench-directed}
tests=${*:-g1 g2 way7_tag shootdown_va33 refill_lru walk_cache slots}
rm -rf "$work"
mkdir -p "$work"

# List the design's files, then the models and the testbench
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl/|" > "$work/files.f"
ls tb/models/*.sv >> "$work/files.f"
echo model/atu_model_pkg.sv tb/atu_handshake_check.sv tb/atu_directed_tb.sv | tr ' ' '\n' >> "$work/files.f"

# Build with the simulator
# The C++ is compiled without optimization, because each run takes well under a second and the compile dominates.
echo "building the directed testbench from $rtl"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module atu_directed_tb -f "$work/files.f" \
  --Mdir "$work/obj" -o atu_directed_tb -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "BENCH FAIL build"; exit 2; }

# Run each test
status=0
for test in $tests; do
  echo "run $test"
  start=$(date +%s)
  timeout 60 "$work/obj/atu_directed_tb" +test=$test > "$work/$test.log" 2>&1 || true
  grep -E '^BENCH (PASS|FAIL)|^[a-z0-9_]+: [0-9]+ requests' "$work/$test.log" || echo "BENCH FAIL no verdict"
  echo "$test took $(( $(date +%s) - start )) s"
  if grep -q '^BENCH FAIL' "$work/$test.log" || ! grep -qx 'BENCH PASS' "$work/$test.log"; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "directed PASS"
else
  echo "directed FAIL, logs in $work"
fi
exit $status
