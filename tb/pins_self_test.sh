#!/usr/bin/env bash
# Macro pin checks of the chip testbench against faulty RTL

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${PINS_WORK:-build/pins_self_test}
parallel=4
run_seconds=300
started=$(date +%s)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
runs=(pins_filter pins_stopped pins_hold bist)

fail() {
  echo "pins: FAIL, $1"
  exit 1
}

case ${1:-} in
  "") ;;
  *)
    echo "usage: tb/pins_self_test.sh"
    fail "unknown argument $1"
    ;;
esac

# Check the sources, the runs in design.json and the kit models
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"
for run in "${runs[@]}"; do
  printf '%s\n' "${bench_runs[@]}" | grep -qx "+test=$run" || fail "design.json has no bench run +test=$run"
done
for file in "${models[@]}" tb/vtl_chip_tb.sv tb/tb_pins.svh tb/tb_pins_watch.svh tools/simulate.sh; do
  [ -f "$file" ] || fail "$file is missing"
done
libraries=()
for file in "${models[@]}"; do
  libraries+=(--lib "$file")
done

# Copy the RTL once for each fault
# quiesce: the sequencer's and the covariance path's quiesce held low
# dump_quiesce: the dump writer deaf to its quiesce
# bist_clock: the BIST clock of u_mem_fp0 inverted at its pin
faults=(quiesce dump_quiesce bist_clock)
rm -rf "$work"
for fault in "${faults[@]}"; do
  mkdir -p "$work/$fault/rtl"
  for file in "${rtl_files[@]}"; do
    cp "$file" "$work/$fault/rtl/" || fail "cannot copy $file"
  done
done

# Edit one line and see that it changed
edit() {
  local file=$1
  local script=$2
  local result=$3
  sed -i "$script" "$file"
  grep -qF "$result" "$file" || fail "the line to edit in $file was not found"
}
edit "$work/quiesce/rtl/vtl_core.sv" \
  "s/assign quiesce_filt = quiesce_core & filt_reset_active;/assign quiesce_filt = 1'b0 \\& filt_reset_active;/" \
  "assign quiesce_filt = 1'b0 & filt_reset_active;"
edit "$work/dump_quiesce/rtl/vtl_dump_writer.sv" \
  "s/assign issue = !quiesce_smp && (busy || found);/assign issue = busy || found;/" \
  "assign issue = busy || found;"
edit "$work/bist_clock/rtl/vtl_sram_sp.sv" \
  "s/^module vtl_sram_sp (/module vtl_sram_sp #(parameter bit BIST_CLOCK_INVERTED = 1'b0) (/" \
  "parameter bit BIST_CLOCK_INVERTED = 1'b0"
edit "$work/bist_clock/rtl/vtl_sram_sp.sv" \
  "s/\\.A_BIST_CLK  (clk),/.A_BIST_CLK  (clk ^ BIST_CLOCK_INVERTED),/" \
  ".A_BIST_CLK  (clk ^ BIST_CLOCK_INVERTED),"
edit "$work/bist_clock/rtl/vtl_core.sv" \
  "s/^  vtl_sram_sp u_mem_fp0 (/  vtl_sram_sp #(.BIST_CLOCK_INVERTED(1'b1)) u_mem_fp0 (/" \
  "vtl_sram_sp #(.BIST_CLOCK_INVERTED(1'b1)) u_mem_fp0 ("

# Give the testbench its time unit, which it sets none of
cat > "$work/top.sv" <<EOF
// Chip testbench top, written by tb/pins_self_test.sh

\`timescale 1ns/1ps

module pins_top;

  vtl_chip_tb bench ();

endmodule
EOF

# Run one run on one copy and write its verdict: PASS, or FAIL with the reason
run_one() {
  local fault=$1
  local run=$2
  local folder=$work/$fault
  local log=$folder/$run.log
  local sources=()
  local status
  local verdict
  for file in "${rtl_files[@]}"; do
    sources+=("$folder/rtl/$(basename "$file")")
  done
  timeout "$run_seconds" tools/simulate.sh --top pins_top --threads 1 --seed 1 --gates "${libraries[@]}" \
    "$work/top.sv" "${sources[@]}" tb/vtl_chip_tb.sv "+test=$run" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $run_seconds s"
  elif ! grep -q "^RUN $run " "$log"; then
    verdict="NONE the run did not start (exit status $status)"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL $(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL //')"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL simulator exit status $status"
  elif [ "$(grep -E "^(BENCH|RESULT) " "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL no BENCH PASS at the end"
  else
    verdict=PASS
  fi
  echo "$verdict" > "$folder/$run.result"
  echo "pins: $fault $run: $verdict"
}

echo "pins: ${#faults[@]} faulty copies, ${#runs[@]} runs each, up to $parallel at a time"
for fault in "${faults[@]}"; do
  for run in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    run_one "$fault" "$run" &
  done
done
wait

# Each fault must fail exactly the runs aimed at it, with the lines that name the cause: the
# reset edge check and, where the run has one, the quiesce window, which a flat netlist keeps
wrong=0
expect() {
  local fault=$1
  local run=$2
  shift 2
  local want=PASS
  local got
  local line
  [ $# -gt 0 ] && want=FAIL
  got=$(cut -d' ' -f1 "$work/$fault/$run.result" 2>/dev/null || echo MISSING)
  if [ "$got" != "$want" ]; then
    echo "pins: $fault $run gave $got, expected $want"
    wrong=$((wrong + 1))
    return
  fi
  for line in "$@"; do
    if ! grep -q "$line" "$work/$fault/$run.log"; then
      echo "pins: $fault $run failed without a line '$line'"
      wrong=$((wrong + 1))
    fi
  done
}
filter_edge="^PINS ERROR .*rst_filt_n asserted, A_MEN"
filter_window="^PINS ERROR .*A_MEN .* during the filter reset"
for run in "${runs[@]}"; do
  case $run in
    pins_filter)
      expect quiesce "$run" "$filter_edge" "$filter_window"
      expect dump_quiesce "$run" "^PINS ERROR .*rst_lane_n asserted, A_MEN A_WEN at 1 on u_mem_dump" \
        "^PINS ERROR .*A_MEN A_WEN at 1 on u_mem_dump during the lane reset"
      expect bist_clock "$run"
      ;;
    pins_stopped)
      expect quiesce "$run" "$filter_edge" "$filter_window"
      expect dump_quiesce "$run"
      expect bist_clock "$run"
      ;;
    pins_hold)
      expect quiesce "$run"
      expect dump_quiesce "$run" "^PINS ERROR .*rst_dump_n asserted, A_MEN A_WEN at 1 on u_mem_dump" \
        "^PINS ERROR .*A_MEN A_WEN at 1 on u_mem_dump during the BIST hold"
      expect bist_clock "$run"
      ;;
    bist)
      expect quiesce "$run"
      expect dump_quiesce "$run"
      expect bist_clock "$run" "MBIST register: 0x008 read 00000100, expected 00000104"
      ;;
  esac
done
elapsed=$(( $(date +%s) - started ))
if [ "$wrong" -eq 0 ]; then
  echo "pins: self-test PASS, each fault failed only the runs aimed at it ($elapsed s)"
  exit 0
fi
echo "pins: self-test FAIL, $wrong verdicts not as expected ($elapsed s)"
exit 1
