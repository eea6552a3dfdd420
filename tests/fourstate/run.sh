#!/usr/bin/env bash
# Four-state runs of the chip testbench

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${FOURSTATE_WORK:-build/fourstate}
run_seconds=${FOURSTATE_SECONDS:-240}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
dump_model=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
runs=("resets +seed=2" "workload")
unknown="(^|[ :,])[0-9a-f]*[xz][0-9a-fxz]*([ :,.]|$)"

mode=test
case ${1:-} in
  "") ;;
  --self-test) mode=self-test ;;
  *)
    echo "usage: tests/fourstate/run.sh [--self-test]"
    echo "fourstate: FAIL, unknown argument $1"
    exit 2
    ;;
esac

# Check the sources and kit models before any run
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "fourstate: FAIL, no source list in design.json"
  exit 1
}
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $rtl $models $dump_model tb/vtl_chip_tb.sv tools/simulate.sh; do
  if [ ! -f "$file" ]; then
    echo "fourstate: FAIL, $file is missing"
    exit 1
  fi
done
libraries=()
for file in $models; do
  libraries+=(--lib "$file")
done

# Write the top that gives the testbench its time unit. The memories are left as they come
# up, unknown, so that a word read before it was written shows as X.
mkdir -p "$work"
cat > "$work/fourstate_tb.sv" <<EOF
// Chip testbench in four states, written by tests/fourstate/run.sh

// This file comes first in the source list, so its time unit and precision hold for the
// testbench as well, which sets none.
\`timescale 1ns/1ps

module fourstate_tb;

  vtl_chip_tb bench ();

endmodule
EOF

# Build and run one bench run, leaving its log in the work folder
run_bench() {
  local name=$1
  local plusargs=$2
  local model=$3
  local folder=$work/$name
  mkdir -p "$folder"
  echo "fourstate: $name: running +test=$plusargs"
  local start=$SECONDS
  timeout "$run_seconds" tools/simulate.sh --top fourstate_tb --threads 1 --seed 1 --gates \
    "${libraries[@]}" --lib "$model" "$work/fourstate_tb.sv" $rtl tb/vtl_chip_tb.sv \
    +test=$plusargs > "$folder/run.log" 2>&1
  run_status=$?
  run_time=$((SECONDS - start))
  echo "fourstate: $name: finished in $run_time s with exit status $run_status, log $folder/run.log"
}

# Judge a log: the run started, ended in BENCH PASS with no error, and printed no unknown value
judge() {
  local log=$1
  local name=$2
  local status=$3
  local last
  verdict=FAIL
  reason=""

  if [ "$status" -eq 124 ]; then
    reason="timed out after $run_seconds s"
    return 1
  fi
  if [ ! -s "$log" ]; then
    reason="no log"
    return 1
  fi
  if ! grep -q "^RUN $name " "$log"; then
    reason="the $name run did not start (simulator exit status $status)"
    return 1
  fi

  last=$(grep -E "^(BENCH|RESULT) " "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    reason="simulator exit status $status"
  elif grep -q "^BENCH FAIL" "$log"; then
    reason=$(grep -m 1 "^BENCH FAIL" "$log")
  elif [ "$last" != "BENCH PASS" ] || ! grep -q "^RESULT $name: 0 errors$" "$log"; then
    reason="no BENCH PASS line after a clean result"
  elif grep -q "^ERROR " "$log"; then
    reason=$(grep -m 1 "^ERROR " "$log")
  elif grep -E "^(CYCLE|HALF|TRACK|FIGURE|LANES) " "$log" | grep -Eqi "$unknown"; then
    reason="unknown value in: $(grep -E "^(CYCLE|HALF|TRACK|FIGURE|LANES) " "$log" |
      grep -Ei -m 1 "$unknown")"
  fi
  [ -z "$reason" ] || return 1
  verdict=PASS
}

# Expect the judge to reject a written log
expect_rejected() {
  local name=$1
  local status=$2
  local file=$work/self_test/$name.log
  cat > "$file"
  if judge "$file" resets "$status"; then
    echo "fourstate: self-test $name: FAIL, the judge accepted it"
    self_failed=$((self_failed + 1))
  else
    echo "fourstate: self-test $name: PASS, rejected ($reason)"
  fi
}

if [ "$mode" = self-test ]; then
  rm -rf "$work/self_test"
  mkdir -p "$work/self_test"
  self_failed=0
  good_lines="RUN resets seed 2 lanes 10 clk_core 7.1428 ns fe_clk 28.5702 ns sclk 100.017 ns
CYCLE 0 epoch 3 half 1 seq 2 cycles 6944 skip 000000ff
HALF half 0 of epoch 4: all 128 words read, 0 lanes with a record, 4 lanes zero
RESULT resets: 0 errors
BENCH PASS"

  # Accept a good log, so that the rejections below mean something
  echo "$good_lines" > "$work/self_test/good.log"
  if judge "$work/self_test/good.log" resets 0; then
    echo "fourstate: self-test good_log: PASS, accepted"
  else
    echo "fourstate: self-test good_log: FAIL, rejected ($reason)"
    self_failed=$((self_failed + 1))
  fi

  # Reject logs with one fault each
  echo "$good_lines" | sed "s/^BENCH PASS/BENCH FAIL resets: lane 0 was used (1 errors)/" | expect_rejected bench_fail 0
  echo "$good_lines" | grep -v "^BENCH PASS" | expect_rejected no_pass 0
  echo "$good_lines" | sed "s/skip 000000ff/skip 0000xxff/" | expect_rejected unknown_skip 0
  echo "$good_lines" | sed "s/epoch 4:/epoch x:/" | expect_rejected unknown_epoch 0
  echo "$good_lines" | sed "s/^RESULT.*/&\nERROR 100 ns: lane 0 word 34 read xxxxxxxx/" | expect_rejected error_line 0
  echo "$good_lines" | expect_rejected crash 139
  echo "$good_lines" | expect_rejected time_out 124
  echo "$good_lines" | sed "s/^RUN resets/RUN workload/" | expect_rejected other_run 0

  # Run the resets run with lane 0's code phase word of half 1, which the sequencer only copies, reading unknown
  sed "s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=(B_ADDR_MUX == 8'd136) ? 32'bx : mem_arr[B_ADDR_MUX];/" \
    "$dump_model" > "$work/self_test/dump_model_unknown.v"
  if cmp -s "$dump_model" "$work/self_test/dump_model_unknown.v"; then
    echo "fourstate: self-test unknown_dump_word: FAIL, the read line of the dump buffer model was not found"
    self_failed=$((self_failed + 1))
  else
    run_bench self_test/unknown_dump_word "resets +seed=2" "$work/self_test/dump_model_unknown.v"
    log=$work/self_test/unknown_dump_word/run.log
    if judge "$log" resets "$run_status"; then
      echo "fourstate: self-test unknown_dump_word: FAIL, the run passed with an unknown dump word"
      self_failed=$((self_failed + 1))
    elif grep -q "^BENCH FAIL" "$log"; then
      echo "fourstate: self-test unknown_dump_word: PASS, rejected ($reason)"
      grep -m 1 "unknown bits" "$log" | sed "s/^/fourstate:   /"
    else
      echo "fourstate: self-test unknown_dump_word: FAIL, the bench gave no verdict ($reason)"
      self_failed=$((self_failed + 1))
    fi
  fi

  if [ "$self_failed" -eq 0 ]; then
    echo "fourstate: self-test PASS"
  else
    echo "fourstate: self-test FAIL, $self_failed cases"
  fi
  [ "$self_failed" -eq 0 ]
  exit
fi

# Run each bench run in four states
failed=0
summary=()
for plusargs in "${runs[@]}"; do
  name=${plusargs%% *}
  run_bench "$name" "$plusargs" "$dump_model"
  if judge "$work/$name/run.log" "$name" "$run_status"; then
    echo "fourstate: $name: PASS"
  else
    echo "fourstate: $name: FAIL, $reason"
    grep -m 3 "^ERROR" "$work/$name/run.log" | sed "s/^/fourstate:   /"
    failed=$((failed + 1))
  fi
  summary+=("$(printf '%-10s %-6s %s' "$name" "$verdict" "$run_time")")
done

echo "fourstate: run        result seconds"
for line in "${summary[@]}"; do
  echo "fourstate: $line"
done
if [ "$failed" -eq 0 ]; then
  echo "fourstate: PASS"
else
  echo "fourstate: FAIL, $failed of ${#runs[@]} runs"
fi
[ "$failed" -eq 0 ]
