#!/usr/bin/env bash
# Filter epoch count wrap with the record mask

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${EPOCH_WRAP_WORK:-build/epoch_wrap}
seeds=(1 2 3)
parallel=4
run_seconds=60
started=$(date +%s)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tests/epoch_wrap/epoch_wrap_cells.sv
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=tests/epoch_wrap/epoch_wrap_tb.sv

mode=test
rtl_dir=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --self-test)
      mode=self-test
      shift
      ;;
    --rtl)
      [ $# -ge 2 ] || { echo "epoch-wrap: FAIL, --rtl needs a folder"; exit 2; }
      rtl_dir=${2%/}
      shift 2
      ;;
    *)
      echo "usage: tests/epoch_wrap/run.sh [--rtl DIR] [--self-test]"
      echo "epoch-wrap: FAIL, unknown argument $1"
      exit 2
      ;;
  esac
done

fail() {
  if [ "$mode" = self-test ]; then
    echo "epoch-wrap self-test: FAIL, $1"
  else
    echo "epoch-wrap: FAIL, $1"
  fi
  exit 1
}

# Check the tools, the bench and the kit models before any build
command -v verilator > /dev/null || fail "verilator is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
for file in "${models[@]}" "$bench" tb/tb_common.svh tb/tb_host.svh design.json; do
  [ -f "$file" ] || fail "$file is missing"
done

# Take the core's sources from the design description, without the chip top and its pad ring
mapfile -t rtl_files < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    if name not in ("rtl/vtl_chip.sv", "rtl/vtl_padring.sv"):
        print(name)
') || fail "design.json could not be read"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"
grep -qx rtl/vtl_core.sv < <(printf '%s\n' "${rtl_files[@]}") || fail "design.json does not list rtl/vtl_core.sv"

# Build the bench on one copy of the RTL with the given compile jobs, and leave a line in
# build.failed when it cannot
build() {
  local rtl=$1
  local folder=$2
  local jobs=$3
  local sources=()
  local file
  rm -rf "$folder/obj" "$folder/build.failed"
  mkdir -p "$folder/obj"
  for file in "${rtl_files[@]}"; do
    if [ ! -f "$rtl/${file#rtl/}" ]; then
      echo "$rtl/${file#rtl/} is missing" > "$folder/build.failed"
      return 1
    fi
    sources+=("$rtl/${file#rtl/}")
  done
  echo "epoch-wrap: building on $rtl in $folder"
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module epoch_wrap_tb -Itb --Mdir "$folder/obj" -o bench \
      "${models[@]}" "${sources[@]}" "$bench" > "$folder/build.log" 2>&1; then
    echo "the build on $rtl failed, log $folder/build.log" > "$folder/build.failed"
    return 1
  fi
}

# Run one seed and write its verdict: PASS, or FAIL with the reason
run_one() {
  local folder=$1
  local seed=$2
  local log=$folder/seed$seed.log
  local verdict
  local status
  timeout "$run_seconds" "$folder/obj/bench" +verilator+seed+"$seed" +test=epoch_wrap +seed="$seed" +lanes=8 \
    > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $run_seconds s"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL $(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL //')"
  elif grep -q "%Error" "$log"; then
    verdict="FAIL $(grep -m 1 "%Error" "$log")"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL exit status $status"
  elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL no BENCH PASS at the end"
  else
    verdict=PASS
  fi
  echo "$verdict" > "$folder/seed$seed.result"
  echo "epoch-wrap: $(basename "$folder") seed $seed: $verdict ($(sed -n 's/^- Verilator: \$finish at \([^;]*\);.*/\1 simulated/p' "$log"))"
}

run_seeds() {
  local folder=$1
  shift
  local seed
  rm -f "$folder"/seed*.result
  for seed in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    run_one "$folder" "$seed" &
  done
  wait
}

verdict_of() {
  if [ -f "$1/seed$2.result" ]; then
    cut -d' ' -f1 "$1/seed$2.result"
  else
    echo MISSING
  fi
}

if [ "$mode" = test ]; then
  build "$rtl_dir" "$work/bench" "$parallel" || fail "$(cat "$work/bench/build.failed")"
  echo "epoch-wrap: running seeds ${seeds[*]}, up to $parallel at a time"
  run_seeds "$work/bench" "${seeds[@]}"
  failed=()
  for seed in "${seeds[@]}"; do
    [ "$(verdict_of "$work/bench" "$seed")" = PASS ] || failed+=("seed $seed")
  done
  elapsed=$(( $(date +%s) - started ))
  if [ ${#failed[@]} -eq 0 ]; then
    echo "epoch-wrap: PASS (${#seeds[@]} seeds, $elapsed s)"
    exit 0
  fi
  echo "epoch-wrap: FAIL, ${failed[*]} failed, $(cat "$work/bench/seed${failed[0]#seed }.result"), logs in $work/bench ($elapsed s)"
  exit 1
fi

# Self-test: copies of the RTL with the wrap handled wrongly, each of which the bench must fail
# mask_kept: the tick never clears a half's record mask
# mask_wrap: the clear also asks that the new epoch count exceed the last one handed over, compared
#   in 17 bits, so the tick that opens epoch 0 clears nothing
# tag_only: the sequencer reads every enabled lane's tag, as if its mask bit were set
# half_next: a lane's record goes to the half of bit 0 of its epoch + 1
# epoch_held: the closing epoch is taken from a count that stops at 0 instead of wrapping
faults=(good mask_kept mask_wrap tag_only half_next epoch_held)
for fault in "${faults[@]}"; do
  rm -rf "$work/selftest/$fault/rtl"
  mkdir -p "$work/selftest/$fault/rtl"
  cp "$rtl_dir"/*.sv "$work/selftest/$fault/rtl"/ || fail "the RTL could not be copied from $rtl_dir"
done

# Edit one line of a copy and see that it changed
edit() {
  local file=$work/selftest/$1/rtl/$2
  local before=$3
  local after=$4
  grep -qF "$before" "$file" || fail "the line '$before' to edit is not in $file"
  sed -i "s|$(printf '%s' "$before" | sed 's/[][\.*^$|&]/\\&/g')|$(printf '%s' "$after" | sed 's/[\&|]/\\&/g')|" "$file"
  grep -qF "$after" "$file" || fail "the edit to '$after' in $file did not take"
}
edit mask_kept vtl_dump_writer.sv \
  "end else if (epoch_tick && epoch_count[0] == 1'(h)) begin" \
  "end else if (1'b0) begin"
edit mask_wrap vtl_dump_writer.sv \
  "end else if (epoch_tick && epoch_count[0] == 1'(h)) begin" \
  "end else if (epoch_tick && epoch_count[0] == 1'(h) && {1'b0, epoch_count} > {1'b0, half_epoch}) begin"
edit tag_only vtl_sequencer.sv \
  "assign written_lanes = written_sel & lane_mask;" \
  "assign written_lanes = lane_mask;"
edit half_next vtl_lane.sv \
  "assign dump_half = held_epoch[0];" \
  "assign dump_half = 1'(held_epoch + 16'd1);"
edit epoch_held vtl_dump_writer.sv \
  "half_epoch <= epoch_count - 16'd1;" \
  "half_epoch <= (epoch_count == 16'd0) ? 16'd0 : epoch_count - 16'd1;"

# Build two copies at a time on two compile jobs each
for fault in "${faults[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  build "$work/selftest/$fault/rtl" "$work/selftest/$fault" 2 &
done
wait
for fault in "${faults[@]}"; do
  [ -f "$work/selftest/$fault/build.failed" ] && fail "$(cat "$work/selftest/$fault/build.failed")"
  [ -x "$work/selftest/$fault/obj/bench" ] || fail "no bench was built for $fault"
done
echo "epoch-wrap: running seed 1 on ${#faults[@]} copies, up to $parallel at a time"
for fault in "${faults[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_seeds "$work/selftest/$fault" 1 &
done
wait

# The good copy must pass, and each wrong copy must fail on the line that names its fault
wrong=()
expect() {
  local fault=$1
  local reason=$2
  local folder=$work/selftest/$fault
  local got
  got=$(verdict_of "$folder" 1)
  if [ -z "$reason" ]; then
    [ "$got" = PASS ] || wrong+=("$fault gave $got, expected PASS")
  elif [ "$got" != FAIL ]; then
    wrong+=("$fault gave $got, expected FAIL")
  elif ! grep -q "$reason" "$folder/seed1.log"; then
    wrong+=("$fault failed without a line '$reason'")
  else
    echo "epoch-wrap: $fault failed as expected: $(grep -m 1 "$reason" "$folder/seed1.log")"
  fi
}
expect good ""
expect mask_kept "^ERROR .*epoch 0 lane 2 without a record of the epoch"
expect mask_wrap "^ERROR .*epoch 0 lane 2 without a record of the epoch"
expect tag_only "^ERROR .*epoch 0 lane 2 without a record of the epoch"
expect half_next "^ERROR .*lane 2 record of epoch 0 written to half 1"
expect epoch_held "^ERROR .*no filter cycle of epoch 65535 was published"
elapsed=$(( $(date +%s) - started ))
if [ ${#wrong[@]} -eq 0 ]; then
  echo "epoch-wrap self-test: PASS, the good copy passed and $(( ${#faults[@]} - 1 )) wrong copies failed ($elapsed s)"
  exit 0
fi
for line in "${wrong[@]}"; do
  echo "epoch-wrap: self-test: $line"
done
echo "epoch-wrap self-test: FAIL, ${#wrong[@]} verdicts not as expected ($elapsed s)"
exit 1
