#!/usr/bin/env bash
# Host resets, filter restarts and rate transfers

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${HOST_RESET_WORK:-build/host_reset}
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
bench=tests/host_reset/host_reset_tb.sv
includes=(tb/tb_common.svh tb/tb_host.svh tb/tb_frontend.svh tb/tb_model.svh tb/tb_filter.svh)

# Runs of the bench, the seed of each and the number of cases that each must pass
runs=(publish resets long_transfer short_transfer)
declare -A run_seed=([publish]=1 [resets]=2 [long_transfer]=3 [short_transfer]=4)
declare -A run_cases=([publish]=5 [resets]=5 [long_transfer]=1 [short_transfer]=1)

# Copies of the RTL that the self-test must see fail, each in the cases named for it
faults=(published_half joined_release held_offer)
declare -A fault_cases=(
  [published_half]="restart request with half 0 published writes and publishes half 1"
  [joined_release]="lane reset released while a filter reset is held;filter reset released while a lane reset is held;both resets set together, filter reset cleared first;both resets set together, lane reset cleared first;lane reset released while a BIST run holds the filter"
  [held_offer]="long lane reset during the rate transfers;minimum lane reset during the rate transfers"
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
      [ $# -ge 2 ] || { echo "host-reset: FAIL, --rtl needs a folder"; exit 2; }
      rtl_dir=${2%/}
      shift 2
      ;;
    *)
      echo "usage: tests/host_reset/run.sh [--rtl DIR] [--self-test]"
      echo "host-reset: FAIL, unknown argument $1"
      exit 2
      ;;
  esac
done

fail() {
  if [ "$mode" = self-test ]; then
    echo "host-reset self-test: FAIL, $1"
  else
    echo "host-reset: FAIL, $1"
  fi
  exit 1
}

# Check the tools, the bench and the kit models before any build
command -v verilator > /dev/null || fail "verilator is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
for file in "${models[@]}" "$bench" "${includes[@]}" design.json; do
  [ -f "$file" ] || fail "$file is missing"
done
[ -d "$rtl_dir" ] || fail "$rtl_dir is not a folder"

# Take the core's sources from the design description, without the chip top and its pad ring
mapfile -t rtl_files < <(python3 -c '
import json
for name in json.load(open("design.json"))["files"]:
    if name not in ("rtl/vtl_chip.sv", "rtl/vtl_padring.sv"):
        print(name)
') || fail "design.json could not be read"
for name in rtl/vtl_core.sv rtl/vtl_rst_ctrl.sv rtl/vtl_rate_xfer.sv rtl/vtl_seq_rom.sv; do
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
  echo "host-reset: building on $rtl in $folder"
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module host_reset_tb -Itb --Mdir "$folder/obj" -o bench \
      "${models[@]}" "${sources[@]}" "$bench" > "$folder/build.log" 2>&1; then
    echo "the build on $rtl failed, log $folder/build.log" > "$folder/build.failed"
    return 1
  fi
}

# Run one bench run and write its verdict: PASS, or FAIL with the reason
run_one() {
  local folder=$1
  local name=$2
  local seed=${run_seed[$name]}
  local log=$folder/$name.log
  local verdict
  local status
  local passed
  timeout "$run_seconds" "$folder/obj/bench" +verilator+seed+"$seed" +test="$name" \
    +seed="$seed" > "$log" 2>&1
  status=$?
  passed=$(grep -c "^CASE PASS " "$log")
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $run_seconds s"
  elif grep -q "^CASE FAIL " "$log"; then
    verdict="FAIL $(grep -c "^CASE FAIL " "$log") of ${run_cases[$name]} cases failed"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL $(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL //')"
  elif grep -q "%Error" "$log"; then
    verdict="FAIL $(grep -m 1 "%Error" "$log")"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL exit status $status"
  elif [ "$passed" -ne "${run_cases[$name]}" ]; then
    verdict="FAIL $passed of ${run_cases[$name]} cases passed"
  elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL no BENCH PASS at the end"
  else
    verdict=PASS
  fi
  echo "$verdict" > "$folder/$name.result"
  echo "host-reset: $(basename "$folder") $name: $verdict ($(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1 s/p' "$log"))"
}

run_all() {
  local folder=$1
  local name
  rm -f "$folder"/*.result
  for name in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    run_one "$folder" "$name" &
  done
  wait
}

verdict_of() {
  if [ -f "$1/$2.result" ]; then
    cut -d' ' -f1 "$1/$2.result"
  else
    echo MISSING
  fi
}

if [ "$mode" = test ]; then
  build "$rtl_dir" "$work/bench" "$parallel" || fail "$(cat "$work/bench/build.failed")"
  echo "host-reset: running ${runs[*]}, up to $parallel at a time"
  run_all "$work/bench"

  # Report every case of every run
  failed=()
  total=0
  for name in "${runs[@]}"; do
    log=$work/bench/$name.log
    [ -f "$log" ] && grep "^CASE \(PASS\|FAIL\) " "$log" | sed "s/^CASE \(PASS\|FAIL\) /host-reset: \1 /"
    total=$((total + ${run_cases[$name]}))
    [ "$(verdict_of "$work/bench" "$name")" = PASS ] || failed+=("$name")
  done
  passed=$(cat "$work"/bench/*.log 2> /dev/null | grep -c "^CASE PASS ")
  elapsed=$(( $(date +%s) - started ))
  if [ ${#failed[@]} -eq 0 ]; then
    echo "host-reset: PASS ($passed of $total cases in ${#runs[@]} runs, $elapsed s)"
    exit 0
  fi
  for name in "${failed[@]}"; do
    echo "host-reset: run $name: $(cat "$work/bench/$name.result" 2> /dev/null || echo MISSING)"
  done
  echo "host-reset: FAIL, $passed of $total cases passed, runs ${failed[*]} failed, logs in $work/bench ($elapsed s)"
  exit 1
fi

# Self-test: the clean copy must pass and every edited copy must fail in its cases
copies=(good "${faults[@]}")
for copy in "${copies[@]}"; do
  rm -rf "$work/selftest/$copy"
  mkdir -p "$work/selftest/$copy/rtl"
  cp "$rtl_dir"/*.sv "$work/selftest/$copy/rtl"/ || fail "the RTL could not be copied from $rtl_dir"
done

# See that the ROM of the copy is the one the firmware assembles to, since one copy assembles its own
command -v cmp > /dev/null || fail "cmp is not installed"
[ -f firmware/filter.s ] || fail "firmware/filter.s is missing"
mkdir -p "$work/selftest/rom"
python3 scripts/asm_filter.py --source firmware/filter.s --rom "$work/selftest/rom/vtl_seq_rom.sv" \
  --hex "$work/selftest/rom/filter_rom.hex" > "$work/selftest/rom/asm.log" 2>&1 \
  || fail "firmware/filter.s does not assemble, log $work/selftest/rom/asm.log"
cmp -s "$work/selftest/rom/vtl_seq_rom.sv" "$rtl_dir/vtl_seq_rom.sv" \
  || fail "$rtl_dir/vtl_seq_rom.sv is not the ROM that firmware/filter.s assembles to"

# Edit one copy with a substitution that must match exactly once, and see that it changed the file
edit() {
  local file=$1
  local old=$2
  local new=$3
  python3 - "$file" "$old" "$new" <<'EOF' || fail "the edit of $file did not apply"
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path} holds {text.count(old)} copies of the text to replace, not one")
open(path, "w").write(text.replace(old, new))
EOF
}

# Store 1 in word 209 at every initialization, as before the restart request kept the half
cp firmware/filter.s "$work/selftest/published_half/filter.s"
edit "$work/selftest/published_half/filter.s" "        mfs     r1, S_FIRST
        beq     r1, r0, init_kept
        iori    r1, r0, 1" "        iori    r1, r0, 1"
python3 scripts/asm_filter.py --source "$work/selftest/published_half/filter.s" \
  --rom "$work/selftest/published_half/rtl/vtl_seq_rom.sv" --hex "$work/selftest/published_half/filter_rom.hex" \
  > "$work/selftest/published_half/asm.log" 2>&1 \
  || fail "the edited firmware does not assemble, log $work/selftest/published_half/asm.log"

# Hold every clear while any host reset or the BIST hold is requested, as one sequence did
edit "$work/selftest/joined_release/rtl/vtl_rst_ctrl.sv" "            if (want[index]) begin
              timer[index] <= '0;" "            if (|want) begin
              timer[index] <= '0;"

# Refuse the sequencer's offer while the crossing is quiesced, so that it waits out the reset
edit "$work/selftest/held_offer/rtl/vtl_rate_xfer.sv" "  assign seq_ready = !busy;" \
  "  assign seq_ready = !busy && !quiesce_core;"

for fault in "${faults[@]}"; do
  if diff -q -r "$rtl_dir" "$work/selftest/$fault/rtl" > /dev/null; then
    fail "the copy $fault does not differ from $rtl_dir"
  fi
done

# Build four copies at a time on one compile job each
echo "host-reset: building ${#copies[@]} copies"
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

echo "host-reset: running ${runs[*]} on ${#copies[@]} copies"
for copy in "${copies[@]}"; do
  run_all "$work/selftest/$copy"
done

# The good copy must pass every run, and every other copy must fail in each of its cases
wrong=()
for copy in "${copies[@]}"; do
  folder=$work/selftest/$copy
  if [ "$copy" = good ]; then
    for name in "${runs[@]}"; do
      got=$(verdict_of "$folder" "$name")
      [ "$got" = PASS ] || wrong+=("the clean copy gave $got in $name: $(cat "$folder/$name.result" 2> /dev/null)")
    done
    continue
  fi
  IFS=';' read -r -a expected <<< "${fault_cases[$copy]}"
  for name in "${expected[@]}"; do
    if cat "$folder"/*.log 2> /dev/null | grep -q "^CASE FAIL $name:"; then
      echo "host-reset: $copy failed as expected: $(cat "$folder"/*.log | grep -m 1 "^CASE FAIL $name:" | cut -c 11-260)"
    elif cat "$folder"/*.log 2> /dev/null | grep -q "^CASE PASS $name:"; then
      wrong+=("$copy passed the case '$name'")
    else
      wrong+=("$copy gave no verdict for the case '$name'")
    fi
  done
done
elapsed=$(( $(date +%s) - started ))
if [ ${#wrong[@]} -eq 0 ]; then
  echo "host-reset self-test: PASS, the clean copy passed and all ${#faults[@]} edited copies failed in their cases ($elapsed s)"
  exit 0
fi
for line in "${wrong[@]}"; do
  echo "host-reset self-test: $line"
done
echo "host-reset self-test: FAIL, ${#wrong[@]} verdicts not as expected ($elapsed s)"
exit 1
