#!/usr/bin/env bash
# Four-state runs of the chip testbench

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
dump_model=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
runs=("resets +seed=2" "workload")
design=${FOURSTATE_DESIGN:-design.json}
bench=${FOURSTATE_BENCH:-tb/vtl_chip_tb.sv}
unknown="(^|[ :,])[0-9a-f]*[xz][0-9a-fxz]*([ :,.]|$)"

mode=test
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --self-test)
      mode=self-test
      shift
      ;;
    --netlist)
      if [ $# -lt 2 ] || [ -z "$2" ]; then
        echo "fourstate: FAIL, --netlist needs a file"
        exit 2
      fi
      netlist=$2
      shift 2
      ;;
    *)
      echo "usage: tests/fourstate/run.sh [--self-test] [--netlist FILE]"
      echo "fourstate: FAIL, unknown argument $1"
      exit 2
      ;;
  esac
done

# Give a netlist run more threads and a longer time limit
if [ -n "$netlist" ]; then
  work=${FOURSTATE_WORK:-build/netsim/fourstate}
  run_seconds=${FOURSTATE_SECONDS:-900}
  threads=${FOURSTATE_THREADS:-4}
else
  work=${FOURSTATE_WORK:-build/fourstate}
  run_seconds=${FOURSTATE_SECONDS:-240}
  threads=${FOURSTATE_THREADS:-1}
fi

# Check the sources and kit models before any run
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_io/verilog/sg13g2_io.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if [ -n "$netlist" ]; then
  sources=$work/netlist.v
  inputs="$netlist scripts/reset_xcheck.py"
else
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || {
    echo "fourstate: FAIL, no source list in $design"
    exit 1
  }
  inputs=$sources
fi
for file in $inputs $models $dump_model $bench tools/simulate.sh; do
  if [ ! -f "$file" ]; then
    echo "fourstate: FAIL, $file is missing"
    exit 1
  fi
done
libraries=()
for file in $models; do
  libraries+=(--lib "$file")
done
mkdir -p "$work"

# Copy the netlist without bond pads, which have no model
if [ -n "$netlist" ]; then
  echo "fourstate: netlist $netlist, $threads threads a run"
  awk '/^[ \t]*bondpad_70x70[ \t]/ {skip = 1} !skip {print} skip && /;/ {skip = 0}' "$netlist" > "$work/netlist.v" || {
    echo "fourstate: FAIL, cannot copy $netlist"
    exit 1
  }
  echo "fourstate: $(grep -c -E '^\s*bondpad_70x70\s' "$netlist") bond pads dropped," \
    "$(grep -c -E '^\s*sg13g2_\w+ spare_' "$work/netlist.v") spare cells kept"
else
  echo "fourstate: RTL of $design"
fi

# Write the top that gives the testbench its time unit and watches the outputs. The memories
# are left as they come up, unknown, so that a word read before it was written shows as X.
cat > "$work/fourstate_tb.sv" <<EOF
// Chip testbench in four states, written by tests/fourstate/run.sh

// This file comes first in the source list, so its time unit and precision hold for the
// testbench as well, which sets none.
\`timescale 1ns/1ps

module fourstate_tb;

  vtl_chip_tb bench ();

  bit reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_reset_edges = 0;

  always @(negedge bench.rst_n) begin
    reset_seen = 1'b1;
  end

  // The core domain asserts the chip reset at the second core clock edge after rst_n falls
  always @(posedge bench.clk_core) begin
    if (reset_seen && !core_reset_seen) begin
      core_reset_edges++;
      if (core_reset_edges >= 2) core_reset_seen = 1'b1;
    end
  end

  // Stop at the first unknown output once the chip reset has been asserted, for the core domain's
  // outputs once that domain has asserted it. MISO is judged while spi_cs_n holds the frame logic
  // cleared, and scan_out while rst_n is low, because otherwise they carry data that may be a
  // copy of a memory word never written: MISO the word read, and scan_out the register at the
  // end of each stitched chain, which lies in the core domain on some chains. The bench judges
  // the words that it reads.
  always @(negedge bench.clk_core) begin
    if (reset_seen && (\$isunknown({bench.pps, bench.epoch_irq})
                       || (core_reset_seen && \$isunknown({bench.mbist_done, bench.mbist_fail}))
                       || (bench.spi_cs_n === 1'b1 && \$isunknown(bench.spi_miso))
                       || (core_reset_seen && bench.rst_n === 1'b0 && \$isunknown(bench.scan_out)))) begin
      \$display("UNKNOWN %0d ns: spi_miso %b (spi_cs_n %b) pps %b epoch_irq %b mbist_done %b mbist_fail %b scan_out %b (rst_n %b)",
               \$time, bench.spi_miso, bench.spi_cs_n, bench.pps, bench.epoch_irq, bench.mbist_done,
               bench.mbist_fail, bench.scan_out, bench.rst_n);
      \$finish;
    end
  end

endmodule
EOF

# Build and run one bench run, leaving its log in the work folder
# Arguments: name, plusargs, dump buffer model, then the design's sources
run_bench() {
  local name=$1
  local plusargs=$2
  local model=$3
  shift 3
  local folder=$work/$name
  mkdir -p "$folder"
  echo "fourstate: $name: running +test=$plusargs"
  local start=$SECONDS
  timeout "$run_seconds" tools/simulate.sh --top fourstate_tb --threads "$threads" --seed 1 --gates \
    "${libraries[@]}" --lib "$model" "$work/fourstate_tb.sv" "$@" "$bench" \
    +test=$plusargs > "$folder/run.log" 2>&1
  run_status=$?
  run_time=$((SECONDS - start))
  echo "fourstate: $name: finished in $run_time s with exit status $run_status, log $folder/run.log"
}

# Judge a log: the run started, ended in BENCH PASS with no error, and printed no unknown value or output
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
  if grep -q "^UNKNOWN " "$log"; then
    reason="unknown output: $(grep -m 1 "^UNKNOWN " "$log")"
  elif [ "$status" -ne 0 ]; then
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
  echo "$good_lines" | sed "s/^CYCLE 0 .*/&\nUNKNOWN 5000 ns: spi_miso 0 (spi_cs_n 1) pps 0 epoch_irq 0 mbist_done x mbist_fail 0 scan_out 0000 (rst_n 1)/" |
    expect_rejected unknown_output 0

  # Run the resets run with lane 0's code phase word of half 1, which the sequencer only copies, reading unknown
  sed "s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=(B_ADDR_MUX == 8'd136) ? 32'bx : mem_arr[B_ADDR_MUX];/" \
    "$dump_model" > "$work/self_test/dump_model_unknown.v"
  if cmp -s "$dump_model" "$work/self_test/dump_model_unknown.v"; then
    echo "fourstate: self-test unknown_dump_word: FAIL, the read line of the dump buffer model was not found"
    self_failed=$((self_failed + 1))
  else
    run_bench self_test/unknown_dump_word "resets +seed=2" "$work/self_test/dump_model_unknown.v" $sources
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

  # Run the netlist with the reset of the flop behind mbist_done tied off, and expect the unknown output
  if [ -n "$netlist" ]; then
    python3 -B -c 'import sys; sys.path.insert(0, "scripts"); import reset_xcheck
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(reset_xcheck.cut_reset(text, "mbist_done"))' \
      "$work/netlist.v" "$work/self_test/netlist_cut.v" > "$work/self_test/cut_reset.log" 2>&1
    cut_status=$?
    sed "s/^reset_xcheck: /fourstate: self-test cut_reset: /" "$work/self_test/cut_reset.log"
    if [ "$cut_status" -eq 0 ] && ! cmp -s "$work/netlist.v" "$work/self_test/netlist_cut.v"; then
      run_bench self_test/cut_reset "resets +seed=2" "$dump_model" "$work/self_test/netlist_cut.v"
      log=$work/self_test/cut_reset/run.log
      if judge "$log" resets "$run_status"; then
        echo "fourstate: self-test cut_reset: FAIL, the run passed with mbist_done's flop out of reset"
        self_failed=$((self_failed + 1))
      elif grep -q "^UNKNOWN .* mbist_done x" "$log"; then
        echo "fourstate: self-test cut_reset: PASS, rejected ($reason)"
      else
        echo "fourstate: self-test cut_reset: FAIL, rejected for another reason ($reason)"
        self_failed=$((self_failed + 1))
      fi
    else
      echo "fourstate: self-test cut_reset: FAIL, the netlist copy was not written"
      self_failed=$((self_failed + 1))
    fi
  fi

  # Run the netlist with the reset of the flop on FOURSTATE_CUT_NET tied off, and expect the
  # first error to be a register read with unknown bits
  if [ -n "$netlist" ] && [ -n "${FOURSTATE_CUT_NET:-}" ]; then
    python3 -B -c 'import sys; sys.path.insert(0, "scripts"); import reset_xcheck
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(reset_xcheck.cut_flop(text, sys.argv[3]))' \
      "$work/netlist.v" "$work/self_test/netlist_cut_net.v" "$FOURSTATE_CUT_NET" > "$work/self_test/cut_net.log" 2>&1
    cut_status=$?
    sed "s/^reset_xcheck: /fourstate: self-test cut_net: /" "$work/self_test/cut_net.log"
    if [ "$cut_status" -eq 0 ] && ! cmp -s "$work/netlist.v" "$work/self_test/netlist_cut_net.v"; then
      run_bench self_test/cut_net "resets +seed=2" "$dump_model" "$work/self_test/netlist_cut_net.v"
      log=$work/self_test/cut_net/run.log
      first=$(grep -m 1 "^ERROR " "$log")
      if judge "$log" resets "$run_status"; then
        echo "fourstate: self-test cut_net: FAIL, the run passed with the flop on $FOURSTATE_CUT_NET out of reset"
        self_failed=$((self_failed + 1))
      elif echo "$first" | grep -q ": 0x[0-9a-f]* read [0-9a-fA-F]*[xX]"; then
        echo "fourstate: self-test cut_net: PASS, rejected ($first)"
      else
        echo "fourstate: self-test cut_net: FAIL, rejected for another reason ($reason)"
        self_failed=$((self_failed + 1))
      fi
    else
      echo "fourstate: self-test cut_net: FAIL, the netlist copy was not written"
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
  run_bench "$name" "$plusargs" "$dump_model" $sources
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
