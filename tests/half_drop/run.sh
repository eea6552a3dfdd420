#!/usr/bin/env bash
# Half ready during a filter cycle

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${HALF_DROP_WORK:-build/half_drop}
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
bench=tests/half_drop/half_drop_tb.sv

# Core clock period for the run. With every lane disabled a filter cycle takes 3,830 core
# cycles when it initializes the filter and 3,134 otherwise, which at 430 ns is 1.65 and 1.35 ms,
# so that every cycle spans exactly one tick of the 1 ms epoch. The bench fails a cycle outside
# 1.1 to 1.9 epochs as a case not reached.
period_ns=430

mode=test
rtl_dir=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --self-test)
      mode=self-test
      shift
      ;;
    --rtl)
      [ $# -ge 2 ] || { echo "half-drop: FAIL, --rtl needs a folder"; exit 2; }
      rtl_dir=${2%/}
      shift 2
      ;;
    *)
      echo "usage: tests/half_drop/run.sh [--rtl DIR] [--self-test]"
      echo "half-drop: FAIL, unknown argument $1"
      exit 2
      ;;
  esac
done

fail() {
  if [ "$mode" = self-test ]; then
    echo "half-drop self-test: FAIL, $1"
  else
    echo "half-drop: FAIL, $1"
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
grep -qx rtl/vtl_sequencer.sv < <(printf '%s\n' "${rtl_files[@]}") || fail "design.json does not list rtl/vtl_sequencer.sv"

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
  echo "half-drop: building on $rtl in $folder"
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module half_drop_tb -Itb --Mdir "$folder/obj" -o bench \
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
  timeout "$run_seconds" "$folder/obj/bench" +verilator+seed+"$seed" +test=half_drop +seed="$seed" +period_ns="$period_ns" \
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
  echo "half-drop: $(basename "$folder") seed $seed: $verdict ($(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1 s/p' "$log"))"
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
  echo "half-drop: running seeds ${seeds[*]} at clk_core $period_ns ns, up to $parallel at a time"
  run_seeds "$work/bench" "${seeds[@]}"
  failed=()
  for seed in "${seeds[@]}"; do
    [ "$(verdict_of "$work/bench" "$seed")" = PASS ] || failed+=("$seed")
  done
  elapsed=$(( $(date +%s) - started ))
  if [ ${#failed[@]} -eq 0 ]; then
    echo "half-drop: PASS (${#seeds[@]} seeds, $elapsed s)"
    exit 0
  fi
  echo "half-drop: FAIL, seed ${failed[*]} failed, $(cat "$work/bench/seed${failed[0]}.result"), logs in $work/bench ($elapsed s)"
  exit 1
fi

# Self-test: a copy of the RTL that keeps one half ready arriving during a cycle and starts the
# next cycle on it as soon as the running one ends, and a copy whose STATUS[6] flag never rises
faults=(good kept no_flag)
for fault in "${faults[@]}"; do
  rm -rf "$work/selftest/$fault/rtl"
  mkdir -p "$work/selftest/$fault/rtl"
  cp "$rtl_dir"/*.sv "$work/selftest/$fault/rtl"/ || fail "the RTL could not be copied from $rtl_dir"
done

# Put a kept-event register in front of the sequencer's accept, and see that the edit took
python3 - "$work/selftest/kept/rtl/vtl_sequencer.sv" <<'EOF' || fail "the kept-event edit did not apply"
import sys
path = sys.argv[1]
text = open(path).read()
accept = "  assign event_accept = (toggle_sync ^ toggle_seen) & ~busy & filt_run & ~mbist_active;\n"
if text.count(accept) != 1:
    sys.exit(f"the accept line is not in {path} exactly once")
kept = """  logic event_kept;

  always_ff @(posedge clk_core or negedge rst_xfer_n) begin
    if (!rst_xfer_n) begin
      event_kept <= 1'b0;
    end else if ((toggle_sync ^ toggle_seen) & busy & filt_run & ~mbist_active) begin
      event_kept <= 1'b1;
    end else if (event_accept) begin
      event_kept <= 1'b0;
    end
  end

  assign event_accept = ((toggle_sync ^ toggle_seen) | event_kept) & ~busy & filt_run & ~mbist_active;
"""
open(path, "w").write(text.replace(accept, kept))
EOF
grep -q "event_kept) & ~busy" "$work/selftest/kept/rtl/vtl_sequencer.sv" || fail "the kept-event edit did not take"

# Hold the flag at its reset value in the no_flag copy
python3 - "$work/selftest/no_flag/rtl/vtl_sequencer.sv" <<'EOF' || fail "the no-flag edit did not apply"
import sys
path = sys.argv[1]
text = open(path).read()
setting = "      half_dropped <= 1'b1;\n"
if text.count(setting) != 1:
    sys.exit(f"the flag's set line is not in {path} exactly once")
open(path, "w").write(text.replace(setting, "      half_dropped <= 1'b0;\n"))
EOF
grep -q "half_dropped <= 1'b1;" "$work/selftest/no_flag/rtl/vtl_sequencer.sv" && fail "the no-flag edit did not take"

# Build the copies at once on two compile jobs each
for fault in "${faults[@]}"; do
  build "$work/selftest/$fault/rtl" "$work/selftest/$fault" 2 &
done
wait
for fault in "${faults[@]}"; do
  [ -f "$work/selftest/$fault/build.failed" ] && fail "$(cat "$work/selftest/$fault/build.failed")"
  [ -x "$work/selftest/$fault/obj/bench" ] || fail "no bench was built for $fault"
done
echo "half-drop: running seed 1 on ${#faults[@]} copies"
for fault in "${faults[@]}"; do
  run_seeds "$work/selftest/$fault" 1 &
done
wait

# The good copy must pass, and every other copy must fail on the lines that name its fault
wrong=()
expect() {
  local fault=$1
  shift
  local folder=$work/selftest/$fault
  local got
  local reason
  got=$(verdict_of "$folder" 1)
  if [ $# -eq 0 ]; then
    [ "$got" = PASS ] || wrong+=("$fault gave $got, expected PASS")
    return
  fi
  if [ "$got" != FAIL ]; then
    wrong+=("$fault gave $got, expected FAIL")
    return
  fi
  for reason in "$@"; do
    if grep -q "$reason" "$folder/seed1.log"; then
      echo "half-drop: $fault failed as expected: $(grep -m 1 "$reason" "$folder/seed1.log")"
    else
      wrong+=("$fault failed without a line '$reason'")
    fi
  done
}
expect good
expect kept "^ERROR .*a filter cycle started at .* with no half ready arriving" \
  "^ERROR .*MEAS_PUB 0001000[0-3] after cycle 1, expected epoch 2"
expect no_flag "^ERROR .*STATUS\\[6\\] flag 0 at .* after 1 dropped half readies, expected 1" \
  "^ERROR .*STATUS [0-9a-f]* has bit 6 clear after [0-9]* dropped half readies"
elapsed=$(( $(date +%s) - started ))
if [ ${#wrong[@]} -eq 0 ]; then
  echo "half-drop self-test: PASS, the good copy passed, and the copy that keeps a half ready and the one without the flag failed ($elapsed s)"
  exit 0
fi
for line in "${wrong[@]}"; do
  echo "half-drop self-test: $line"
done
echo "half-drop self-test: FAIL, ${#wrong[@]} verdicts not as expected ($elapsed s)"
exit 1
