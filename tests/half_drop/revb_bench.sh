#!/usr/bin/env bash
# Revision B's half-drop run against wrong RTL

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${REVB_BENCH_WORK:-build/tests_revb/revb_bench}
parallel=2
run_seconds=120
started=$(date +%s)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tests/pins/pins_cells.sv
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
  echo "revb-bench self-test: FAIL, $1"
  exit 1
}

# Check the tools, the patches and the kit models before any build
command -v verilator > /dev/null || fail "verilator is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
command -v patch > /dev/null || fail "patch is not installed"
for file in "${models[@]}" eco/revb_rtl.patch eco/revb_tb.patch eco/vtl_chip_revb.json design.json; do
  [ -f "$file" ] || fail "$file is missing"
done

# Take the run from revision B's bench list, so that both run the same plusargs
run=$(python3 -c '
import json
runs = [entry for entry in json.load(open("eco/vtl_chip_revb.json"))["bench"]["plusargs"]
        if "+test=half_drop" in entry.split()]
print(runs[0] if len(runs) == 1 else "")
') || fail "eco/vtl_chip_revb.json could not be read"
[ -n "$run" ] || fail "eco/vtl_chip_revb.json does not list exactly one +test=half_drop run"
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json lists no RTL"

# Copies: every one has revision B's testbench. release keeps revision A's RTL, revb takes
# revision B's, and two more take revision B's with a wrong flag:
# any_half: the flag is set by every half ready that arrives with FILT_RUN set, idle or not
# pulse: the flag is high for one core cycle at the drop instead of staying set
copies=(release revb any_half pulse)
for copy in "${copies[@]}"; do
  rm -rf "${work:?}/$copy"
  mkdir -p "$work/$copy"
  cp -r rtl tb "$work/$copy"/ || fail "rtl and tb could not be copied to $work/$copy"
  patch -p1 -s -d "$work/$copy" < eco/revb_tb.patch || fail "eco/revb_tb.patch does not apply to tb"
  if [ "$copy" != release ]; then
    patch -p1 -s -d "$work/$copy" < eco/revb_rtl.patch || fail "eco/revb_rtl.patch does not apply to rtl"
  fi
done
grep -q "CHIP_ID = 32'h564C5401" "$work/release/rtl/vtl_pkg.sv" || fail "the release copy does not hold revision A's ID"
grep -q "CHIP_ID = 32'h564C5402" "$work/revb/tb/tb_common.svh" || fail "the patched testbench does not expect revision B's ID"

# Edit one line of a copy and see that it changed
edit() {
  local file=$work/$1/rtl/$2
  local before=$3
  local after=$4
  grep -qF "$before" "$file" || fail "the line '$before' to edit is not in $file"
  sed -i "s|$(printf '%s' "$before" | sed 's/[][\.*^$|&]/\\&/g')|$(printf '%s' "$after" | sed 's/[\&|]/\\&/g')|" "$file"
  grep -qF "$after" "$file" || fail "the edit to '$after' in $file did not take"
}
edit any_half vtl_sequencer.sv \
  "end else if ((toggle_sync ^ toggle_seen) & busy & filt_run & ~mbist_active) begin" \
  "end else if ((toggle_sync ^ toggle_seen) & filt_run & ~mbist_active) begin"
edit pulse vtl_sequencer.sv \
  "end else if ((toggle_sync ^ toggle_seen) & busy & filt_run & ~mbist_active) begin" \
  "end else begin"
edit pulse vtl_sequencer.sv \
  "half_dropped <= 1'b1;" \
  "half_dropped <= (toggle_sync ^ toggle_seen) & busy & filt_run & ~mbist_active;"

# Build the chip bench on one copy. The bench's test code becomes one C++ function of over
# 20 MB, which the compiler needs half an hour to optimize, so it is compiled without
# optimization and a run takes a few times longer.
build() {
  local copy=$1
  local folder=$work/$copy
  local sources=()
  local file
  for file in "${rtl_files[@]}"; do
    if [ ! -f "$folder/$file" ]; then
      echo "$folder/$file is missing" > "$folder/build.failed"
      return 1
    fi
    sources+=("$folder/$file")
  done
  echo "revb-bench: building the chip bench on $copy"
  if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
      --x-initial unique --x-assign unique --top-module vtl_chip_tb -I"$folder/tb" --Mdir "$folder/obj" -o bench \
      "${models[@]}" "${sources[@]}" "$folder/tb/vtl_chip_tb.sv" > "$folder/build.log" 2>&1; then
    echo "the build on $copy failed, log $folder/build.log" > "$folder/build.failed"
    return 1
  fi
}

# Run the test with the nominal period last, as the sign-off's bench adds it, and write its verdict
run_one() {
  local copy=$1
  local folder=$work/$copy
  local log=$folder/half_drop.log
  local verdict
  local status
  # shellcheck disable=SC2086
  timeout "$run_seconds" "$folder/obj/bench" +verilator+seed+1 $run +period_ns=7.1428 > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    verdict="FAIL timed out after $run_seconds s"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict="FAIL $(grep -m 1 "^BENCH FAIL" "$log" | sed 's/^BENCH FAIL //')"
  elif grep -q "%Error" "$log"; then
    verdict="FAIL $(grep -m 1 "%Error" "$log")"
  elif [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL no BENCH PASS at the end, exit status $status"
  else
    verdict=PASS
  fi
  echo "$verdict" > "$folder/half_drop.result"
  echo "revb-bench: $copy: $verdict ($(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1 s/p' "$log"))"
}

for copy in "${copies[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  build "$copy" &
done
wait
for copy in "${copies[@]}"; do
  [ -f "$work/$copy/build.failed" ] && fail "$(cat "$work/$copy/build.failed")"
  [ -x "$work/$copy/obj/bench" ] || fail "no bench was built for $copy"
done
echo "revb-bench: running '$run' on ${#copies[@]} copies"
for copy in "${copies[@]}"; do
  run_one "$copy" &
done
wait

# Revision B must pass, and every other copy must fail on the lines that name its fault
wrong=()
expect() {
  local copy=$1
  shift
  local got
  local reason
  got=$(cut -d' ' -f1 "$work/$copy/half_drop.result" 2>/dev/null || echo MISSING)
  if [ $# -eq 0 ]; then
    [ "$got" = PASS ] || wrong+=("$copy gave $got, expected PASS")
    return
  fi
  if [ "$got" != FAIL ]; then
    wrong+=("$copy gave $got, expected FAIL")
    return
  fi
  for reason in "$@"; do
    if grep -q "$reason" "$work/$copy/half_drop.log"; then
      echo "revb-bench: $copy failed as expected: $(grep -m 1 "$reason" "$work/$copy/half_drop.log")"
    else
      wrong+=("$copy failed without a line '$reason'")
    fi
  done
}
expect revb
expect release "^ERROR .*ID of revision B: 0x000 read 564c5401, expected 564c5402" \
  "^ERROR .*STATUS\[6\] clear at .* after the tick of the dropped half ready"
expect any_half "^ERROR .*STATUS\[6\] set at .* with no half ready dropped since it was cleared"
expect pulse "^ERROR .*STATUS\[6\] clear at .* after the tick of the dropped half ready"
elapsed=$(( $(date +%s) - started ))
if [ ${#wrong[@]} -eq 0 ]; then
  echo "revb-bench self-test: PASS, revision B passed and $(( ${#copies[@]} - 1 )) wrong copies failed ($elapsed s)"
  exit 0
fi
for line in "${wrong[@]}"; do
  echo "revb-bench self-test: $line"
done
echo "revb-bench self-test: FAIL, ${#wrong[@]} verdicts not as expected ($elapsed s)"
exit 1
