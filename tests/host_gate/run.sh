#!/usr/bin/env bash
# Host bridge and rate transfer clock gates

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${HOST_GATE_WORK:-build/host_gate}
seeds=(1 2 3)
parallel=4
run_seconds=120
started=$(date +%s)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tests/epoch_wrap/epoch_wrap_cells.sv
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tests/host_gate/host_gate_spi.sv tests/host_gate/host_gate_tb.sv)

# Every run must pass each of these cases
cases=8

# Copies of the RTL that the self-test must see fail, each with a case that must fail on it
faults=(
  lane_en_early
  capture_late
  held_late
  held_host_only
  held_after_reset
  lane_band_late
  lane_en_blocked
  go_late
  offer_late
  rdata_late
  access_late
  capture_early
)
declare -A fault_case=(
  [lane_en_early]="2 back-to-back writes and reads"
  [capture_late]="2 back-to-back writes and reads"
  [held_late]="2 filter run"
  [held_host_only]="2 filter run"
  [held_after_reset]="2b filter run: a sequencer offer in the first cycle after a lane reset"
  [lane_band_late]="1 chip reset"
  [lane_en_blocked]="3 accesses during"
  [go_late]="2 back-to-back writes and reads"
  [offer_late]="2 back-to-back writes and reads"
  [rdata_late]="1 chip reset"
  [access_late]="1 chip reset"
  [capture_early]="1 chip reset"
)

mode=test
rtl_dir=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --self-test)
      mode=self-test
      shift
      ;;
    --rtl)
      [ $# -ge 2 ] || { echo "host-gate: FAIL, --rtl needs a folder"; exit 2; }
      rtl_dir=${2%/}
      shift 2
      ;;
    *)
      echo "usage: tests/host_gate/run.sh [--rtl DIR] [--self-test]"
      echo "host-gate: FAIL, unknown argument $1"
      exit 2
      ;;
  esac
done

fail() {
  if [ "$mode" = self-test ]; then
    echo "host-gate self-test: FAIL, $1"
  else
    echo "host-gate: FAIL, $1"
  fi
  exit 1
}

# Check the tools, the bench and the kit models before any build
command -v verilator > /dev/null || fail "verilator is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
command -v patch > /dev/null || fail "patch is not installed"
for file in "${models[@]}" "${bench[@]}" design.json; do
  [ -f "$file" ] || fail "$file is missing"
done

# Take the core's sources from the design description, without the chip top, its pad ring and the
# SPI slave, whose place the request driver of the bench takes
mapfile -t rtl_files < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    if name not in ("rtl/vtl_chip.sv", "rtl/vtl_padring.sv", "rtl/vtl_spi_slave.sv"):
        print(name)
') || fail "design.json could not be read"
for name in rtl/vtl_core.sv rtl/vtl_host_bridge.sv rtl/vtl_rate_xfer.sv; do
  grep -qx "$name" < <(printf '%s\n' "${rtl_files[@]}") || fail "design.json does not list $name"
done

# Build the bench on one copy of the RTL, and leave a line in build.failed when it cannot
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
  echo "host-gate: building on $rtl in $folder"
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module host_gate_tb --Mdir "$folder/obj" -o bench \
      "${models[@]}" "${sources[@]}" "${bench[@]}" > "$folder/build.log" 2>&1; then
    echo "the build on $rtl failed, log $folder/build.log" > "$folder/build.failed"
    return 1
  fi
}

# Run one seed from a random start state and write its verdict: PASS, or FAIL with the reason
run_one() {
  local folder=$1
  local seed=$2
  local log=$folder/seed$seed.log
  local fe_start
  local verdict
  local status
  local passed
  fe_start=$(awk -v seed="$seed" 'BEGIN { printf "%.1f", 0.4 + 0.7 * (seed % 5) }')
  timeout "$run_seconds" "$folder/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    +fe_start_ns="$fe_start" > "$log" 2>&1
  status=$?
  passed=$(grep -c "^CASE PASS " "$log")
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $run_seconds s"
  elif grep -q "^CASE FAIL " "$log"; then
    verdict="FAIL $(grep -m 1 "^CASE FAIL " "$log" | sed 's/^CASE FAIL //')"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL $(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL //'), $(grep -m 1 "^ERROR" "$log")"
  elif grep -q "%Error" "$log"; then
    verdict="FAIL $(grep -m 1 "%Error" "$log")"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL exit status $status"
  elif [ "$passed" -ne "$cases" ]; then
    verdict="FAIL $passed of $cases cases passed"
  elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL no BENCH PASS at the end"
  else
    verdict=PASS
  fi
  echo "$verdict" > "$folder/seed$seed.result"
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
  echo "host-gate: running seeds ${seeds[*]}, up to $parallel at a time"
  run_seeds "$work/bench" "${seeds[@]}"

  # Report every case of every seed
  failed=()
  for seed in "${seeds[@]}"; do
    log=$work/bench/seed$seed.log
    if [ -f "$log" ]; then
      grep "^CASE \(PASS\|FAIL\) " "$log" | sed "s/^CASE \(PASS\|FAIL\) \(.*\)/host-gate: seed $seed: \1 \2/"
      grep "^HOST .*\(rises\|accepted\|filter run:\)" "$log" | sed "s/^HOST /host-gate: seed $seed: /"
    fi
    echo "host-gate: seed $seed: $(cat "$work/bench/seed$seed.result" 2> /dev/null || echo MISSING)"
    [ "$(verdict_of "$work/bench" "$seed")" = PASS ] || failed+=("$seed")
  done
  elapsed=$(( $(date +%s) - started ))
  if [ ${#failed[@]} -eq 0 ]; then
    echo "host-gate: PASS (${#seeds[@]} seeds, $cases cases each, $elapsed s)"
    exit 0
  fi
  echo "host-gate: FAIL, seed ${failed[*]} failed, logs in $work/bench ($elapsed s)"
  exit 1
fi

# Self-test: the clean copy must pass and every patched copy must fail
copies=(good "${faults[@]}")
for copy in "${copies[@]}"; do
  rm -rf "$work/selftest/$copy"
  mkdir -p "$work/selftest/$copy/rtl"
  cp "$rtl_dir"/*.sv "$work/selftest/$copy/rtl"/ || fail "the RTL could not be copied from $rtl_dir"
done
for fault in "${faults[@]}"; do
  patch_file=tests/host_gate/faults/$fault.patch
  [ -f "$patch_file" ] || fail "$patch_file is missing"
  patch --quiet --forward -p1 -d "$work/selftest/$fault" < "$patch_file" > "$work/selftest/$fault/patch.log" 2>&1 \
    || fail "$patch_file does not apply to $rtl_dir, log $work/selftest/$fault/patch.log"
  if diff -q -r "$rtl_dir" "$work/selftest/$fault/rtl" > /dev/null; then
    fail "$patch_file changed nothing"
  fi
done

# Build four copies at a time on one compile job each
echo "host-gate: building ${#copies[@]} copies"
for copy in "${copies[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  build "$work/selftest/$copy/rtl" "$work/selftest/$copy" 1 &
done
wait
for copy in "${copies[@]}"; do
  [ -f "$work/selftest/$copy/build.failed" ] && fail "$(cat "$work/selftest/$copy/build.failed")"
  [ -x "$work/selftest/$copy/obj/bench" ] || fail "no bench was built for $copy"
done

echo "host-gate: running seed 1 on ${#copies[@]} copies"
for copy in "${copies[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_one "$work/selftest/$copy" 1 &
done
wait

# The good copy must pass, and every other copy must fail in its case
wrong=()
for copy in "${copies[@]}"; do
  folder=$work/selftest/$copy
  got=$(verdict_of "$folder" 1)
  if [ "$copy" = good ]; then
    echo "host-gate: good: $(cat "$folder/seed1.result" 2> /dev/null || echo MISSING)"
    [ "$got" = PASS ] || wrong+=("the clean copy gave $got")
    continue
  fi
  failing=$(grep "^CASE FAIL " "$folder/seed1.log" 2> /dev/null | sed 's/^CASE FAIL \([^:]*\):.*/\1/' | paste -sd ';' -)
  echo "host-gate: $copy: $got, failing cases: ${failing:-none}"
  if [ "$got" != FAIL ]; then
    wrong+=("$copy gave $got, expected FAIL")
  elif ! grep -q "^CASE FAIL ${fault_case[$copy]}" "$folder/seed1.log"; then
    wrong+=("$copy failed without a failing case '${fault_case[$copy]}'")
  else
    echo "host-gate: $copy failed as expected: $(grep -m 1 "^CASE FAIL ${fault_case[$copy]}" "$folder/seed1.log" | cut -c 11-220)"
  fi
done
elapsed=$(( $(date +%s) - started ))
if [ ${#wrong[@]} -eq 0 ]; then
  echo "host-gate self-test: PASS, the clean copy passed and all ${#faults[@]} patched copies failed ($elapsed s)"
  exit 0
fi
for line in "${wrong[@]}"; do
  echo "host-gate self-test: $line"
done
echo "host-gate self-test: FAIL, ${#wrong[@]} verdicts not as expected ($elapsed s)"
exit 1
