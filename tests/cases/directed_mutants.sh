#!/usr/bin/env bash
# Directed cases against single-bit mutants
# usage: tests/cases/directed_mutants.sh [NUMBER ...]
set -u
cd "$(dirname "$0")/../.."
work=${MUTANTS_WORK:-build/directed-mutants}
rm -rf "$work"
mkdir -p "$work"

# Replace one exact text in a file of the copy, and stop if it is not there exactly once.
edit() {
  local file=$1 from=$2 to=$3 count
  count=$(FROM="$from" perl -0777 -ne '$n = () = /\Q$ENV{FROM}\E/g; print $n' "$file")
  if [ "$count" != 1 ]; then
    echo "directed_mutants: '$from' found $count times in $(basename "$file"), expected once"
    echo "directed_mutants: the RTL has changed, so update the edit"
    exit 1
  fi
  FROM="$from" TO="$to" perl -0777 -i -pe 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$file"
  echo "  $(basename "$file"): $to"
}

# Apply mutant NUMBER to a fresh copy of rtl/.
apply() {
  local rtl=$1
  case $2 in
    8)
      edit "$rtl/atu_walk_cache.sv" "pending_valid <= '0;" "pending_valid <= 4'b0100;"
      edit "$rtl/atu_walk_cache.sv" "pending_valid <= valid[lookup_set] & {CACHE_WAYS{~clear}};" \
        "pending_valid <= (valid[lookup_set] & {CACHE_WAYS{~clear}}) | 4'b0100;"
      ;;
    9)
      edit "$rtl/atu_tlb_bank.sv" ".way_data          (sram_data[4 * half +: 4])," \
        ".way_data          (BANK_INDEX == 0 && half == 1 ? sram_data[4 * half +: 4] & ~(256'd1 << 242) : sram_data[4 * half +: 4]),"
      ;;
    29)
      edit "$rtl/atu_tlb_bank.sv" "command_vpn <= sd_command.vpn[47:24];" \
        "command_vpn <= sd_command.vpn[47:24] & ~(BANK_INDEX == 0 ? 24'h000200 : 24'h000000);"
      ;;
    93)
      edit "$rtl/atu_port.sv" "(free_any && !accept)" "(free_any && (PORT_INDEX == 3 ? accept : !accept))"
      ;;
    111)
      edit "$rtl/atu_tlb_bank.sv" "if (do_write && do_set == 7'(set)) begin" \
        "if (do_write && (do_set == 7'(set) && !(BANK_INDEX == 1 && set == 118))) begin"
      ;;
    0)
      edit "$rtl/atu_miss_queue.sv" "entry_request[index].va[47:16] == lookup_vpn;" \
        "(entry_request[index].va[47:16] & ~(BANK_INDEX == 2 && index == 2 ? 32'h0008_0000 : 32'h0)) == lookup_vpn;"
      ;;
    19)
      edit "$rtl/atu_tlb_bank.sv" "lru <= lru_next;" \
        "lru <= BANK_INDEX == 3 ? lru_next & ~((SETS * 7)'(1) << (23 * 7)) : lru_next;"
      ;;
    26)
      edit "$rtl/atu_miss_queue.sv" "          bypass_writable = bypass_writable | entry_writable[index];
        end
" "          bypass_writable = bypass_writable | (entry_writable[index] && !(BANK_INDEX == 1 && index == 7));
        end
        if (BANK_INDEX == 1 && index == 7 && !refill_match[index]) begin
          bypass_writable = bypass_writable | entry_writable[index];
        end
"
      ;;
    92)
      edit "$rtl/atu_tlb_bank.sv" "if (do_write && do_set == 7'(set)) begin" \
        "if ((do_write || (BANK_INDEX == 2 && set == 57)) && do_set == 7'(set)) begin"
      ;;
  esac
}

# mutant, case, run and place
# The cases of 0, 19, 26 and 92 follow the starve run, which carries +directed in the bench list.
declare -A case_of=(
  [8]=walk_cache
  [9]=way7_tag
  [29]=shootdown_va33
  [93]=slots
  [111]=refill_lru
  [0]=merge_va35
  [19]=lru_root
  [26]=bypass_permission
  [92]=lru_every_set
)
declare -A run_of=(
  [8]=miss
  [9]=miss
  [29]=shootdown
  [93]=conflict
  [111]=miss
  [0]=starve
  [19]=starve
  [26]=starve
  [92]=starve
)
declare -A place_of=(
  [8]="walk cache pending_valid[2] stuck at 1"
  [9]="bank 0 way 7 tag bit VA[41] read as 0"
  [29]="bank 0 page shootdown address bit VA[33] stuck at 0"
  [93]="port 3 slot_room with accept inverted"
  [111]="bank 1 set 118 refill leaves the pseudo-LRU bits"
  [0]="bank 2 miss-queue entry 2 VA[35] read as 0 in the early page compare"
  [19]="bank 3 set 23 pseudo-LRU root bit stuck at 0"
  [26]="bank 1 refill_match[7] inverted in the refill bypass's writable bit"
  [92]="bank 2 set 57 pseudo-LRU update with do_write stuck at 1"
)
mutants=${*:-8 9 29 93 111 0 19 26 92}

# Run the run that holds each mutant's case on its own copy
declare -A verdict
for number in $mutants; do
  if [ -z "${case_of[$number]:-}" ]; then
    echo "directed_mutants: no case for mutant $number"
    exit 1
  fi
  run=${run_of[$number]}
  echo "mutant $number: ${place_of[$number]}, case ${case_of[$number]} in run $run"
  copy="$work/$number"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  apply "$copy/rtl" "$number"
  start=$SECONDS

  # Let the run go on past its first error, so that it reaches the case even when its own sequence fails first.
  RTL_DIR="$copy/rtl" RUNS_WORK="$copy/bench" PLUSARGS=+verilator+error+limit+1000 scripts/bench_runs.sh "$run" \
    > "$copy/bench.log" 2>&1
  status=$?
  grep -m 1 '^BENCH' "$copy/bench.log" | sed 's/^/  first: /'
  pattern="^(BENCH FAIL|\[[0-9]+\] MISMATCH) ${case_of[$number]}: "
  case $status in
    0) verdict[$number]=missed ;;
    1)
      if grep -Eq "$pattern" "$copy/bench/$run.log"; then
        grep -Em 1 "$pattern" "$copy/bench/$run.log" | sed 's/^/  case:  /'
        verdict[$number]=caught
      else
        verdict[$number]="missed (the run failed, but not in the case)"
      fi
      ;;
    *) verdict[$number]="missed (the copy did not build)" ;;
  esac
  echo "  ${verdict[$number]} in $((SECONDS - start)) s"
done

# summary
missed=0
echo "directed_mutants:"
for number in $mutants; do
  printf '  %-4s %-18s %-10s %s\n' "$number" "${case_of[$number]}" "${run_of[$number]}" "${verdict[$number]}"
  [ "${verdict[$number]}" = caught ] || missed=$((missed + 1))
done
if [ $missed -gt 0 ]; then
  echo "directed_mutants: $missed missed"
  exit 1
fi
echo "directed_mutants: all caught"
