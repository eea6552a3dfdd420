#!/usr/bin/env bash
# Filter cycle at the lane-count limits

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${LANES_WORK:-build/lanes}
limit=70000
run_seconds=300
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
dump_model=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
design=${LANES_DESIGN:-design.json}
bench=${LANES_BENCH:-tb/vtl_chip_tb.sv}

mode=test
case ${1:-} in
  "") ;;
  --self-test) mode=self-test ;;
  *)
    echo "usage: tests/lanes/run.sh [--self-test]"
    echo "lanes: FAIL, unknown argument $1"
    exit 2
    ;;
esac

# Check the sources and kit models before any run
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
  echo "lanes: FAIL, no source list in $design"
  exit 1
}
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $rtl $models $dump_model $bench tools/simulate.sh; do
  if [ ! -f "$file" ]; then
    echo "lanes: FAIL, $file is missing"
    exit 1
  fi
done
libraries=()
for file in $models; do
  libraries+=(--lib "$file")
done

# Write the bench top that sets the lane count
write_top() {
  local lanes=$1
  local file=$2
  cat > "$file" <<EOF
// Chip testbench at N_LANES = $lanes, written by tests/lanes/run.sh

// This file comes first in the source list, so its time unit and precision hold for the
// testbench as well, which sets none. At a 1 ns precision clk_core would run at 8 ns.
\`timescale 1ns/1ps

module lanes_tb;

  vtl_chip_tb bench ();

  defparam bench.dut.N_LANES = $lanes;

  // Fill the dump buffer with arbitrary words, as the macro holds them after power-up.
  // Words that no lane has written would read as X, and the first filter cycle, which
  // reads every lane's tag before any dump is written, would stall on an unknown branch.
  initial begin
    for (int word = 0; word < 256; word++) begin
      bench.dut.u_core.u_mem_dump.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = \$urandom;
    end
  end

endmodule
EOF
}

# Build and run the workload at one lane count
run_workload() {
  local name=$1
  local lanes=$2
  local model=$3
  local folder=$work/$name
  mkdir -p "$folder"
  write_top "$lanes" "$folder/lanes_tb.sv"
  echo "lanes: $name: building and running the workload at N_LANES = $lanes"
  local start=$SECONDS
  timeout "$run_seconds" tools/simulate.sh --top lanes_tb --threads 1 --seed 1 --gates \
    "${libraries[@]}" --lib "$model" "$folder/lanes_tb.sv" $rtl "$bench" \
    +test=workload +lanes="$lanes" > "$folder/workload.log" 2>&1
  run_status=$?
  run_time=$((SECONDS - start))
  echo "lanes: $name: finished in $run_time s with exit status $run_status, log $folder/workload.log"
}

# Judge a workload log: BENCH PASS, the lane count asked for, and one figure under the limit
judge() {
  local log=$1
  local lanes=$2
  local status=$3
  local found
  local figures
  verdict=FAIL
  figure=none
  reason=""

  if [ "$status" -eq 124 ]; then
    reason="timed out after $run_seconds s"
    return 1
  fi
  if [ ! -s "$log" ]; then
    reason="no log"
    return 1
  fi
  if ! grep -q "^RUN workload " "$log"; then
    reason="the workload run did not start (simulator exit status $status)"
    return 1
  fi

  figures=$(grep -c "^FIGURE filter_cycles" "$log")
  if [ "$figures" -eq 1 ]; then
    figure=$(awk '/^FIGURE filter_cycles/ {print $3}' "$log")
    if ! [[ $figure =~ ^[0-9]+$ ]] || [ "$(awk '/^FIGURE filter_cycles/ {print NF}' "$log")" -ne 3 ]; then
      reason="unparsed figure line: $(grep "^FIGURE filter_cycles" "$log")"
      figure=none
      return 1
    fi
  fi

  if [ "$status" -ne 0 ]; then
    reason="simulator exit status $status"
  elif grep -q "^BENCH FAIL" "$log"; then
    reason=$(grep -m 1 "^BENCH FAIL" "$log")
  elif ! grep -q "^BENCH PASS$" "$log" || ! grep -q "^RESULT workload: 0 errors$" "$log"; then
    reason="no BENCH PASS line"
  fi
  found=$(awk '/^LANES [0-9]+ lanes found/ {print $2}' "$log")
  if [ "$found" != "$lanes" ]; then
    reason="${reason:+$reason; }bench found ${found:-no} lanes, $lanes were set"
  fi
  if [ "$figures" -ne 1 ]; then
    reason="${reason:+$reason; }$figures figure lines"
  elif [ "$figure" -ge "$limit" ]; then
    reason="${reason:+$reason; }filter_cycles $figure is not under $limit"
  fi
  [ -z "$reason" ] || return 1
  verdict=PASS
}

# Expect the judge to reject a written log
expect_rejected() {
  local name=$1
  local lanes=$2
  local file=$work/self_test/$name.log
  cat > "$file"
  if judge "$file" "$lanes" 0; then
    echo "lanes: self-test $name: FAIL, the judge accepted it"
    self_failed=$((self_failed + 1))
  else
    echo "lanes: self-test $name: PASS, rejected ($reason)"
  fi
}

if [ "$mode" = self-test ]; then
  rm -rf "$work/self_test"
  mkdir -p "$work/self_test"
  self_failed=0
  good_lines="RUN workload seed 1 lanes 8
LANES 8 lanes found through LANE_SKIP
FIGURE filter_cycles 21497
RESULT workload: 0 errors
BENCH PASS"

  # Accept a good log, so that the rejections below mean something
  echo "$good_lines" > "$work/self_test/good.log"
  if judge "$work/self_test/good.log" 8 0; then
    echo "lanes: self-test good_log: PASS, accepted"
  else
    echo "lanes: self-test good_log: FAIL, rejected ($reason)"
    self_failed=$((self_failed + 1))
  fi

  # Reject logs with one fault each
  echo "$good_lines" | sed "s/^FIGURE filter_cycles .*/FIGURE filter_cycles $limit/" | expect_rejected figure_at_limit 8
  echo "$good_lines" | sed "s/^FIGURE filter_cycles .*/FIGURE filter_cycles 2.1e4/" | expect_rejected figure_unparsed 8
  echo "$good_lines" | grep -v "^FIGURE" | expect_rejected figure_missing 8
  echo "$good_lines" | sed "s/^BENCH PASS/BENCH FAIL workload: lane 0 skipped (1 errors)/" | expect_rejected bench_fail 8
  echo "$good_lines" | expect_rejected lane_count_not_applied 12

  # Run the chip with one bit of lane 0's tag in half 0 of the dump buffer stuck at 1 on reads
  sed "s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] | ({32{B_ADDR_MUX == 8'd6}} \& 32'h4000_0000);/" \
    "$dump_model" > "$work/self_test/dump_model_fault.v"
  if cmp -s "$dump_model" "$work/self_test/dump_model_fault.v"; then
    echo "lanes: self-test tag_bit_stuck: FAIL, the read line of the dump buffer model was not found"
    self_failed=$((self_failed + 1))
  else
    run_workload self_test/tag_bit_stuck 8 "$work/self_test/dump_model_fault.v"
    log=$work/self_test/tag_bit_stuck/workload.log
    if judge "$log" 8 "$run_status"; then
      echo "lanes: self-test tag_bit_stuck: FAIL, the run passed with a faulty dump buffer"
      self_failed=$((self_failed + 1))
    elif grep -q "^BENCH FAIL" "$log"; then
      echo "lanes: self-test tag_bit_stuck: PASS, rejected ($reason)"
    else
      echo "lanes: self-test tag_bit_stuck: FAIL, the bench gave no verdict ($reason)"
      self_failed=$((self_failed + 1))
    fi
  fi

  if [ "$self_failed" -eq 0 ]; then
    echo "lanes: self-test PASS"
  else
    echo "lanes: self-test FAIL, $self_failed cases"
  fi
  [ "$self_failed" -eq 0 ]
  exit
fi

# Run both ends of the lane-count range
failed=0
summary=()
for lanes in 8 12; do
  run_workload "n$lanes" "$lanes" "$dump_model"
  if judge "$work/n$lanes/workload.log" "$lanes" "$run_status"; then
    echo "lanes: N_LANES $lanes: PASS, filter_cycles $figure, under $limit"
  else
    echo "lanes: N_LANES $lanes: FAIL, filter_cycles $figure: $reason"
    grep -m 3 "^ERROR" "$work/n$lanes/workload.log" | sed "s/^/lanes:   /"
    failed=$((failed + 1))
  fi
  summary+=("$(printf '%-8s %-14s %-6s %s' "$lanes" "$figure" "$verdict" "$run_time")")
done

echo "lanes: N_LANES  filter_cycles  result seconds"
for line in "${summary[@]}"; do
  echo "lanes: $line"
done
if [ "$failed" -eq 0 ]; then
  echo "lanes: PASS"
else
  echo "lanes: FAIL, $failed of 2 lane counts"
fi
[ "$failed" -eq 0 ]
