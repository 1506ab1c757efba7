#!/bin/sh
# Testbench runs
# usage: [DESIGN=FILE] [RTL_DIR=DIR] [RUNS_WORK=DIR] [BANKS=N] [OPT=-O1] [PLUSARGS=...] scripts/bench_runs.sh [RUN ...]
set -e
cd "$(dirname "$0")/.."

# Take another RTL folder and build folder from the environment
rtl=${RTL_DIR:-rtl}
work=${RUNS_WORK:-build/bench-runs}
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL with another default, because the bench sets no parameter
if [ -n "${BANKS:-}" ]; then
  mkdir -p "$work/rtl"
  cp "$rtl"/*.sv "$work/rtl/"
  sed -i "s/parameter int BANKS = [0-9]*/parameter int BANKS = $BANKS/" "$work/rtl/atu.sv"
  grep -q "parameter int BANKS = $BANKS\$" "$work/rtl/atu.sv" \
    || { echo "BENCH FAIL no BANKS parameter in $rtl/atu.sv"; exit 2; }
  rtl=$work/rtl
fi
banks=$(sed -n 's/^ *parameter int BANKS = \([0-9]*\)$/\1/p' "$rtl/atu.sv")

# List the design's files, then the models and the testbench
design=${DESIGN:-design.json}
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" | sed "s|^rtl/|$rtl/|" > "$work/files.f"
ls tb/models/*.sv >> "$work/files.f"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design" >> "$work/files.f"

# List the runs, each named by its +test value
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$work/plusargs"
runs=${*:-$(sed 's/^+test=\([a-z0-9_]*\).*/\1/' "$work/plusargs")}

# Build with the simulator
# The C++ is compiled without optimization unless OPT is set, because an optimised build takes many minutes and
# the runs then take seconds. OPT=-O1 gives the build that sign-off times.
opt=${OPT:--O0}
echo "building the testbench from $rtl at BANKS = $banks with $opt"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module atu_tb -f "$work/files.f" --Mdir "$work/obj" -o atu_tb -j "${JOBS:-4}" \
  -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=-O0 OPT_GLOBAL=$opt" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "BENCH FAIL build"; exit 2; }
echo "built in $(( $(date +%s) - start )) s"

# Run each run
status=0
total=0
for run in $runs; do
  # Drop the listed bank count, since the bench takes the first one that it is given.
  plusargs=$(grep -E "^\+test=$run( |\$)" "$work/plusargs" | sed 's/ *+banks=[0-9]*//g' || true)
  if [ -z "$plusargs" ]; then
    echo "BENCH FAIL no run $run in design.json"
    status=1
    continue
  fi
  echo "run $run: $plusargs +banks=$banks ${PLUSARGS:-}"
  start=$(date +%s%N)
  timeout 60 "$work/obj/atu_tb" +verilator+seed+1 $plusargs +banks=$banks ${PLUSARGS:-} +period_ns=0.833 \
    > "$work/$run.log" 2>&1 || true
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + elapsed ))
  grep -E '^BENCH (PASS|FAIL)|^run [a-z0-9_]+: ' "$work/$run.log" || echo "BENCH FAIL no verdict"
  printf '%s took %d.%03d s\n' "$run" $(( elapsed / 1000 )) $(( elapsed % 1000 ))
  if grep -qE '^BENCH FAIL|^%Error' "$work/$run.log" || ! grep -qx 'BENCH PASS' "$work/$run.log"; then
    status=1
  fi
done
printf 'runs took %d.%03d s together\n' $(( total / 1000 )) $(( total % 1000 ))
if [ $status -eq 0 ]; then
  echo "runs PASS at BANKS = $banks"
else
  echo "runs FAIL at BANKS = $banks, logs in $work"
fi
exit $status
