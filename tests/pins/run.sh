#!/usr/bin/env bash
# Macro pin checks at domain resets

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${PINS_WORK:-build/pins}
parallel=4
run_seconds=120
started=$(date +%s)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models=(
  tests/pins/pins_cells.sv
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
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
      rtl_dir=${2%/}
      shift 2
      ;;
    *)
      echo "usage: tests/pins/run.sh [--rtl DIR] [--self-test]"
      echo "pins: FAIL, unknown argument $1"
      exit 2
      ;;
  esac
done

fail() {
  echo "pins: FAIL, $1"
  exit 1
}

# Read the bench and its runs from the sign-off configuration
bench=$(python3 - <<'EOF'
import json, tomllib
with open("signoff/vtl_chip.toml", "rb") as stream:
    config = tomllib.load(stream)
for entry in config.get("extra_bench", []):
    if entry["top"] == "vtl_chip_pins_tb":
        print(json.dumps(entry))
EOF
) || fail "signoff/vtl_chip.toml could not be read"
[ -n "$bench" ] || fail "signoff/vtl_chip.toml has no extra bench vtl_chip_pins_tb"
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.loads(sys.argv[1])["files"]))' "$bench")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.loads(sys.argv[1])["plusargs"]))' "$bench")
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#runs[@]} -gt 0 ] || fail "the bench lists no run"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"
for file in "${models[@]}" "${bench_files[@]}" tb/tb_common.svh tb/tb_host.svh; do
  [ -f "$file" ] || fail "$file is missing"
done

# Build the bench on one copy of the RTL
build() {
  local rtl=$1
  local folder=$2
  local sources=()
  for file in "${rtl_files[@]}"; do
    [ -f "$rtl/${file#rtl/}" ] || fail "$rtl/${file#rtl/} is missing"
    sources+=("$rtl/${file#rtl/}")
  done
  rm -rf "$folder/obj"
  mkdir -p "$folder"
  echo "pins: building on $rtl in $folder"
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
      --top-module vtl_chip_pins_tb -Itb --Mdir "$folder/obj" -o bench \
      "${models[@]}" "${sources[@]}" "${bench_files[@]}" > "$folder/build.log" 2>&1; then
    fail "the build on $rtl failed, log $folder/build.log"
  fi
}

# Run one entry and write its verdict: PASS, or FAIL with the reason
run_one() {
  local folder=$1
  local args=$2
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log=$folder/$name.log
  local verdict
  local status
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$folder/obj/bench" +verilator+seed+1 $args +period_ns=7.1428 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $run_seconds s"
  elif grep -q "BENCH FAIL" "$log"; then
    verdict="FAIL $(grep -m 1 "BENCH FAIL" "$log" | sed 's/^BENCH FAIL //')"
  elif grep -q "%Error" "$log"; then
    verdict="FAIL $(grep -m 1 "%Error" "$log")"
  elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL no BENCH PASS at the end, exit status $status"
  else
    verdict=PASS
  fi
  echo "$verdict" > "$folder/$name.result"
  echo "pins: $(basename "$folder") $name: $verdict ($(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1 s/p' "$log"))"
}

run_all() {
  local folder=$1
  echo "pins: ${#runs[@]} runs on $(basename "$folder"), up to $parallel at a time"
  for args in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    run_one "$folder" "$args" &
  done
  wait
}

verdict_of() {
  local file=$1/$(echo "$2" | sed 's/^+//; s/ +/,/g').result
  if [ -f "$file" ]; then
    cut -d' ' -f1 "$file"
  else
    echo MISSING
  fi
}

if [ "$mode" = test ]; then
  build "$rtl_dir" "$work/bench"
  run_all "$work/bench"
  failed=0
  for args in "${runs[@]}"; do
    [ "$(verdict_of "$work/bench" "$args")" = PASS ] || failed=$((failed + 1))
  done
  echo "pins: $(( ${#runs[@]} - failed )) passed, $failed failed, $(( $(date +%s) - started )) s"
  [ "$failed" -eq 0 ] && echo "pins: PASS" && exit 0
  echo "pins: FAIL"
  exit 1
fi

# Self-test: copies of the RTL, each with one fault that the bench must see
# quiesce: the sequencer's and the covariance path's quiesce held low
# dump_quiesce: the dump writer deaf to its quiesce
# bist_clock: the BIST clock of u_mem_fp0 inverted at its pin
# bypass: the reset synchronizers' test bypass never selected
faults=(quiesce dump_quiesce bist_clock bypass)
for fault in "${faults[@]}"; do
  rm -rf "$work/selftest/$fault/rtl"
  mkdir -p "$work/selftest/$fault/rtl"
  cp "$rtl_dir"/*.sv "$work/selftest/$fault/rtl"/
done

# Edit one line and see that it changed
edit() {
  local file=$1
  local script=$2
  local result=$3
  sed -i "$script" "$file"
  grep -qF "$result" "$file" || fail "self-test: the line to edit in $file was not found"
}
edit "$work/selftest/quiesce/rtl/vtl_core.sv" \
  "s/assign quiesce_filt = quiesce_core & filt_reset_active;/assign quiesce_filt = 1'b0 \\& filt_reset_active;/" \
  "assign quiesce_filt = 1'b0 & filt_reset_active;"
edit "$work/selftest/dump_quiesce/rtl/vtl_dump_writer.sv" \
  "s/assign issue = !quiesce_dump_smp && (busy || found);/assign issue = busy || found;/" \
  "assign issue = busy || found;"
edit "$work/selftest/bist_clock/rtl/vtl_sram_sp.sv" \
  "s/^module vtl_sram_sp (/module vtl_sram_sp #(parameter bit BIST_CLOCK_INVERTED = 1'b0) (/" \
  "parameter bit BIST_CLOCK_INVERTED = 1'b0"
edit "$work/selftest/bist_clock/rtl/vtl_sram_sp.sv" \
  "s/\\.A_BIST_CLK  (clk),/.A_BIST_CLK  (clk ^ BIST_CLOCK_INVERTED),/" \
  ".A_BIST_CLK  (clk ^ BIST_CLOCK_INVERTED),"
edit "$work/selftest/bist_clock/rtl/vtl_core.sv" \
  "s/^  vtl_sram_sp u_mem_fp0 (/  vtl_sram_sp #(.BIST_CLOCK_INVERTED(1'b1)) u_mem_fp0 (/" \
  "vtl_sram_sp #(.BIST_CLOCK_INVERTED(1'b1)) u_mem_fp0 ("

edit "$work/selftest/bypass/rtl/vtl_rst_sync.sv" \
  "s/    .select (test_mode),/    .select (1'b0),/" \
  "    .select (1'b0),"

for fault in "${faults[@]}"; do
  build "$work/selftest/$fault/rtl" "$work/selftest/$fault"
done
for fault in "${faults[@]}"; do
  run_all "$work/selftest/$fault"
done

# Each fault must fail exactly the runs aimed at it, with the line that names the cause
wrong=0
expect() {
  local fault=$1
  local args=$2
  local reason=$3
  local want=PASS
  local folder=$work/selftest/$fault
  local got
  [ -n "$reason" ] && want=FAIL
  got=$(verdict_of "$folder" "$args")
  if [ "$got" != "$want" ]; then
    echo "pins: self-test: $fault $args gave $got, expected $want"
    wrong=$((wrong + 1))
  elif [ -n "$reason" ] && ! grep -q "$reason" "$folder/$(echo "$args" | sed 's/^+//; s/ +/,/g').log"; then
    echo "pins: self-test: $fault $args failed without a line '$reason'"
    wrong=$((wrong + 1))
  fi
}
for args in "${runs[@]}"; do
  quiesce=""
  dump_quiesce=""
  bist_clock=""
  bypass=""
  case $args in
    "+test=filter_reset"|"+test=filter_reset_stopped")
      quiesce="^PINS ERROR .*rst_filt_n asserted, A_MEN"
      ;;
    "+test=lane_reset")
      dump_quiesce="^PINS ERROR .*rst_lane_n asserted, A_MEN A_WEN at 1 on u_mem_dump"
      ;;
    "+test=bist_hold")
      dump_quiesce="^PINS ERROR .*rst_dump_n asserted, A_MEN A_WEN at 1 on u_mem_dump"
      ;;
    "+test=bist_fault +fault_word=0")
      bist_clock="MBIST register: 0x008 read 00000100, expected 00000104"
      ;;
    "+test=test_bypass")
      bypass="^ERROR .*test mode, at once after rst_n changed to 1: .* muxes differ, first .*u_bypass.* gives 0, expected rst_n 1"
      ;;
  esac
  expect quiesce "$args" "$quiesce"
  expect dump_quiesce "$args" "$dump_quiesce"
  expect bist_clock "$args" "$bist_clock"
  expect bypass "$args" "$bypass"
done
elapsed=$(( $(date +%s) - started ))
if [ "$wrong" -eq 0 ]; then
  echo "pins: self-test PASS, each fault failed only the runs aimed at it ($elapsed s)"
  exit 0
fi
echo "pins: self-test FAIL, $wrong verdicts not as expected ($elapsed s)"
exit 1
