#!/usr/bin/env bash
# Register run against mutants of the register block
# usage: tests/cases/register_mutants.sh [MUTANT ...]
set -u
cd "$(dirname "$0")/../.."

work=build/atu/register_mutants
rm -rf "$work"
mkdir -p "$work"

# Replace one exact text in a file of the copy, and stop if it is not there exactly once.
edit() {
  local file=$1 from=$2 to=$3 count
  count=$(FROM="$from" perl -0777 -ne '$n = () = /\Q$ENV{FROM}\E/g; print $n' "$file")
  if [ "$count" != 1 ]; then
    echo "register_mutants: cannot apply $mutant: '$from' found $count times in $(basename "$file"), expected once"
    echo "register_mutants: the RTL has changed, so update the edit"
    exit 1
  fi
  FROM="$from" TO="$to" perl -0777 -i -pe 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$file"
  echo "  $(basename "$file"): $(printf '%s' "${to:-removed $from}" | sed 's/^ *//' | paste -sd ' ')"
}

# Apply a mutant to its copy of the RTL
apply() {
  local rtl=$1
  case $mutant in
    m1)
      edit "$rtl/atu_cfg.sv" "ADDR_FAULT_VA_HI: mapped = 1'b1;" "ADDR_FAULT_VA_HI, 10'h00f: mapped = 1'b1;"
      ;;
    m2)
      edit "$rtl/atu_cfg.sv" "assign csr_rresp = {!mapped(read_address), 1'b0};" \
        "assign csr_rresp = {!mapped(read_address), !mapped(read_address)};"
      ;;
    m3)
      edit "$rtl/atu_cfg.sv" "csr_rdata <= '0;" "csr_rdata <= {31'd0, read_address == ADDR_ID};"
      ;;
    m4)
      # Move the write response below the read address, which is declared further down.
      edit "$rtl/atu_cfg.sv" "  assign csr_bresp = {!mapped(write_address), 1'b0};
" ""
      edit "$rtl/atu_cfg.sv" "  assign csr_rresp = {!mapped(read_address), 1'b0};
" "  assign csr_rresp = {!mapped(read_address), 1'b0};
  assign csr_bresp = {!mapped(read_address), 1'b0};
"
      ;;
    m5)
      edit "$rtl/atu_cfg.sv" "case (address)" "case (address <= 10'h012 ? ADDR_ID : address)"
      ;;
  esac
}

# mutant, place and first failure
declare -A place_of=(
  [m1]="word 00f decoded as mapped"
  [m2]="csr_rresp bit 0 set on an unmapped read"
  [m3]="csr_rdata loads the ID compare in the cfg reset"
  [m4]="csr_bresp decoded from the read address"
  [m5]="decode by range, so the holes below 013 answer OKAY"
)
declare -A failure_of=(
  [m1]="read of 03[c-f] answered rresp 0"
  [m2]="read of [0-9a-f]{3} answered rresp 3"
  [m3]="csr_rdata is [0-9a-f]{8} in the first cycle after a cfg reset"
  [m4]="write to [0-9a-f]{3} answered bresp 0"
  [m5]="write to 0(0[c-f]|3[0-9a-f]) answered bresp 0"
)
mutants=${*:-m1 m2 m3 m4 m5}

# Copy the RTL and point a design description at the copy
# Every RTL file must move, because a file left in rtl/ would hide its mutant.
prepare() {
  local copy=$1
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
old, new = sys.argv[2] + "/", sys.argv[3] + "/"
left = [path for path in design["files"] if not path.startswith(old)]
if left:
    sys.exit("register_mutants: %s is not in %s" % (left[0], old))
design["files"] = [new + path[len(old):] for path in design["files"]]
json.dump(design, open(sys.argv[4], "w"), indent=2)
' design.json rtl "$copy/rtl" "$copy/design.json" || exit 1
}

# Make every copy before the first build, so that a stale edit stops the test at once
mutant=clean
prepare "$work/clean"
for mutant in $mutants; do
  if [ -z "${place_of[$mutant]:-}" ]; then
    echo "register_mutants: no mutant $mutant"
    exit 1
  fi
  echo "mutant $mutant: ${place_of[$mutant]}"
  prepare "$work/$mutant"
  apply "$work/$mutant/rtl"
done

# Run the register run on one copy, and give its status
run_csr() {
  local copy=$1
  DESIGN="$copy/design.json" RTL_DIR="$copy/rtl" RUNS_WORK="$copy/bench" JOBS=4 scripts/bench_runs.sh csr \
    > "$copy/bench.log" 2>&1
  local status=$?
  rm -rf "$copy/bench/obj"
  return $status
}

# Run the unmutated copy, which must pass
echo "clean copy: the RTL as it is"
start=$SECONDS
run_csr "$work/clean"
status=$?
grep -m 1 '^BENCH' "$work/clean/bench/csr.log" 2>/dev/null | sed 's/^/  first: /'
if [ $status = 0 ] && grep -qx 'BENCH PASS' "$work/clean/bench/csr.log"; then
  clean=passed
else
  clean="failed (status $status, log in $work/clean)"
fi
echo "  $clean in $((SECONDS - start)) s"

# Run each mutant, which must fail with its own first failure
declare -A verdict
for mutant in $mutants; do
  copy=$work/$mutant
  echo "mutant $mutant: ${place_of[$mutant]}"
  start=$SECONDS
  run_csr "$copy"
  status=$?
  first=$(grep -m 1 '^BENCH FAIL' "$copy/bench/csr.log" 2>/dev/null)
  [ -n "$first" ] && echo "  first: $first"
  case $status in
    0) verdict[$mutant]=missed ;;
    1)
      if printf '%s\n' "$first" | grep -Eqx "BENCH FAIL ${failure_of[$mutant]}"; then
        verdict[$mutant]=caught
      else
        verdict[$mutant]="missed (the run failed for another reason)"
      fi
      ;;
    *) verdict[$mutant]="missed (the copy did not build)" ;;
  esac
  echo "  ${verdict[$mutant]} in $((SECONDS - start)) s"
done

# summary
missed=0
echo "register_mutants:"
printf '  %-6s %s\n' clean "$clean"
for mutant in $mutants; do
  printf '  %-6s %-55s %s\n' "$mutant" "${place_of[$mutant]}" "${verdict[$mutant]}"
  [ "${verdict[$mutant]}" = caught ] || missed=$((missed + 1))
done
if [ "$clean" != passed ] || [ $missed -gt 0 ]; then
  echo "register_mutants: $missed missed, clean copy $clean"
  exit 1
fi
echo "register_mutants: all caught, clean copy passed"
