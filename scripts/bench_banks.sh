#!/bin/sh
# Testbench at another bank count
# usage: scripts/bench_banks.sh BANKS
set -e
cd "$(dirname "$0")/.."
banks=${1:?usage: scripts/bench_banks.sh BANKS}
work=build/bench-banks$banks
rm -rf "$work"
mkdir -p "$work/rtl"

# Copy the RTL with another default, because the bench sets no parameter
cp rtl/*.sv "$work/rtl/"
sed -i "s/parameter int BANKS = [0-9]*/parameter int BANKS = $banks/" "$work/rtl/atu.sv"
grep -q "parameter int BANKS = $banks" "$work/rtl/atu.sv"

# Build the bench against the copy
ls "$work"/rtl/atu_pkg.sv > "$work/files.f"
ls "$work"/rtl/*.sv | grep -v atu_pkg.sv >> "$work/files.f"
ls tb/models/*.sv model/atu_model_pkg.sv tb/atu_handshake_check.sv tb/atu_tb.sv >> "$work/files.f"
echo "building the testbench at BANKS = $banks"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module atu_tb -f "$work/files.f" \
  --Mdir "$work/obj" -o atu_tb -j 2 > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "BENCH FAIL build"; exit 1; }

# Run the runs that depend on the hash
status=0
for run in workload alias miss conflict large directed; do
  echo "run $run"
  "$work/obj/atu_tb" +test=$run +banks=$banks +period_ns=0.833 > "$work/$run.log" 2>&1 || true
  grep '^FIGURE' "$work/$run.log" || true
  grep -E '^BENCH (PASS|FAIL)' "$work/$run.log" || echo "BENCH FAIL no verdict"
  if grep -q '^BENCH FAIL' "$work/$run.log" || ! grep -qx 'BENCH PASS' "$work/$run.log"; then
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "BANKS=$banks PASS"
else
  echo "BANKS=$banks FAIL"
fi
exit $status
