#!/usr/bin/env bash
# BIST start behind the clock gates

set -u
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
bench=tests/bist_gate/bist_gate_tb.sv
design=design.json
cases=(idle reset_release reset_held pulse rise_during_run return_release return_idle return_idle_late fail_hold)
parallel=4
case_timeout=180
started=$(date +%s)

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
        echo "bist_gate: FAIL, --netlist needs a file"
        exit 1
      fi
      netlist=$2
      shift 2
      ;;
    *)
      echo "usage: tests/bist_gate/run.sh [--self-test] [--netlist FILE]"
      echo "bist_gate: FAIL, unknown option $1"
      exit 1
      ;;
  esac
done
if [ -n "$netlist" ]; then
  work=${BIST_GATE_WORK:-build/bist_gate/netlist}
  probes=tests/bist_gate/probes_netlist.sv
else
  work=${BIST_GATE_WORK:-build/bist_gate/rtl}
  probes=tests/bist_gate/probes_rtl.sv
fi

# Give up before any simulation
abort() {
  echo "bist_gate: $1"
  echo "bist_gate: FAIL"
  exit 1
}

# Check every input
libraries=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
library_args=()
for file in "${libraries[@]}"; do
  [ -f "$file" ] || abort "missing $file"
  library_args+=(--lib "$file")
done
for file in "$bench" "$probes" tb/tb_common.svh tb/tb_host.svh tools/simulate.sh tests/bist_gate/tie_pin.py \
    tests/bist_gate/detect_start.patch tests/bist_gate/request_priority.patch tests/bist_gate/release_gate.patch \
    tests/bist_gate/idle_clear.patch; do
  [ -f "$file" ] || abort "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# The gate cells and the reference macro, as the bench probes them
gate_cells=(u_core.u_mbist_ctrl.u_clkgate.u_cell)
for m in 0 1 2 3 4 5 6; do
  gate_cells+=("u_core.u_mbist_ctrl.g_sp[$m].u_engine.u_clkgate.u_cell")
done
gate_cells+=(u_core.u_mbist_ctrl.u_engine_dump.u_clkgate.u_cell)

# Take the RTL list, or copy the netlist without bond pads, which have no model
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || abort "no netlist $netlist"
  echo "bist_gate: netlist $netlist"
  awk '/^[ \t]*bondpad_70x70[ \t]/ {skip = 1} !skip {print} skip && /;/ {skip = 0}' "$netlist" > "$work/netlist.v" \
    || abort "cannot copy $netlist"
  missing=0
  for cell in "${gate_cells[@]}" u_core.u_mem_cov0.u_macro u_core.u_mem_fp0.u_macro; do
    count=$(awk -v name="\\$cell" '$2 == name' "$work/netlist.v" | wc -l)
    if [ "$count" -ne 1 ]; then
      echo "bist_gate: $count instances $cell in the netlist"
      missing=$((missing + 1))
    fi
  done
  [ "$missing" -eq 0 ] || abort "$missing probed instances are not in the netlist once"
  echo "bist_gate: $(grep -c -E '^\s*bondpad_70x70\s' "$netlist") bond pads dropped, 9 gate cells and the macros of u_mem_cov0 and u_mem_fp0 found"
  design_sources=("$work/netlist.v")
else
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || abort "$design gives no RTL list"
  read -r -a design_sources <<< "$rtl"
  for file in "${design_sources[@]}"; do
    [ -f "$file" ] || abort "missing $file"
  done
  echo "bist_gate: RTL of $design"
fi

# Simulate one case and judge its log: PASS, FAIL when the bench failed it, BROKEN otherwise
# Arguments: folder, case, seed, then the design sources
run_case() {
  local folder=$1
  local name=$2
  local seed=$3
  shift 3
  local log=$folder/$name.seed$seed.log
  local verdict
  local reason=""
  local status

  timeout "$case_timeout" tools/simulate.sh --top bist_gate_tb --gates --seed "$seed" "${library_args[@]}" \
    "$@" +incdir+tb "$probes" "$bench" +test="$name" +seed="$seed" > "$log" 2>&1
  status=$?

  if [ "$status" -eq 124 ]; then
    verdict=BROKEN
    reason="timed out after $case_timeout s"
  elif grep -q "^BENCH FAIL" "$log"; then
    verdict=FAIL
    reason=$(grep -m 1 "^ERROR" "$log" | sed 's/^ERROR [0-9]* ns: //')
  elif ! grep -q "^bist_gate_tb: case $name: PASS" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
    verdict=BROKEN
    reason="no result line, exit status $status: $(grep -m 1 -i "error" "$log")"
  elif [ "$status" -ne 0 ]; then
    verdict=BROKEN
    reason="exit status $status"
  else
    verdict=PASS
    reason=$(sed -n "s/^bist_gate_tb: case $name: PASS, //p" "$log")
  fi
  echo "$verdict $name $seed" > "$folder/$name.seed$seed.result"
  echo "bist_gate: $(basename "$folder") $name seed $seed: $verdict${reason:+, $reason}"
}

# Run every case with the given seeds, up to four at a time
# Arguments: folder, seed list, then the design sources
run_set() {
  local folder=$1
  local seed_list=$2
  shift 2
  local name
  local seed
  mkdir -p "$folder"
  rm -f "$folder"/*.result
  for name in "${cases[@]}"; do
    for seed in $seed_list; do
      while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
      done
      run_case "$folder" "$name" "$seed" "$@" &
    done
  done
  wait
}

# Count verdicts of a set: prints passed, failed and broken runs, and the failed cases
count_set() {
  local folder=$1
  local passed=0
  local failed=0
  local broken=0
  local failed_cases=""
  local name
  local seed
  local result
  for name in "${cases[@]}"; do
    for result in "$folder/$name".seed*.result; do
      if [ ! -f "$result" ]; then
        broken=$((broken + 1))
        continue
      fi
      case $(cut -d' ' -f1 "$result") in
        PASS) passed=$((passed + 1)) ;;
        FAIL)
          failed=$((failed + 1))
          case " $failed_cases " in
            *" $name "*) ;;
            *) failed_cases="$failed_cases $name" ;;
          esac
          ;;
        *) broken=$((broken + 1)) ;;
      esac
    done
  done
  echo "$passed $failed $broken$failed_cases"
}

# Cases and seeds on the design
if [ "$mode" = test ]; then
  seeds="1 2 3"
  [ -n "$netlist" ] && seeds="1 2"
  echo "bist_gate: ${#cases[@]} cases, seeds $seeds, up to $parallel at a time, logs in $work"
  run_set "$work/design" "$seeds" "${design_sources[@]}"
  read -r passed failed broken failed_cases <<< "$(count_set "$work/design")"
  elapsed=$(( $(date +%s) - started ))
  echo "bist_gate: $passed passed, $failed failed, $broken did not run to a result, $elapsed s"
  if [ "$failed" -eq 0 ] && [ "$broken" -eq 0 ] && [ "$passed" -gt 0 ]; then
    echo "bist_gate: PASS"
    exit 0
  fi
  echo "bist_gate: FAIL"
  exit 1
fi

# Bad copies: name, the case that must fail among others, and how the copy is made
self_failed=0
copies=()
if [ -n "$netlist" ]; then
  copies+=("gate_enable_low idle u_core.u_mbist_ctrl.u_clkgate.u_cell GATE")
  copies+=("request_d_low idle u_core.u_mbist_ctrl.start_request D")
else
  copies+=("detect_start idle tests/bist_gate/detect_start.patch")
  copies+=("request_priority return_release tests/bist_gate/request_priority.patch")
  copies+=("release_gate idle tests/bist_gate/release_gate.patch")
  copies+=("idle_clear fail_hold tests/bist_gate/idle_clear.patch")
fi

# The unchanged design must pass the same seed, so that a failure belongs to its copy
echo "bist_gate: self-test, the design and ${#copies[@]} bad copies, ${#cases[@]} cases each, seed 1"
run_set "$work/design" 1 "${design_sources[@]}"
read -r passed failed broken failed_cases <<< "$(count_set "$work/design")"
if [ "$failed" -eq 0 ] && [ "$broken" -eq 0 ]; then
  echo "bist_gate: self-test design: PASS, every case passes unchanged"
else
  echo "bist_gate: self-test design: FAIL, $failed failed and $broken did not run on the unchanged design"
  self_failed=$((self_failed + 1))
fi

for entry in "${copies[@]}"; do
  read -r copy target how pin <<< "$entry"
  folder=$work/$copy
  mkdir -p "$folder"
  sources=()
  if [ -n "$netlist" ]; then
    if ! python3 tests/bist_gate/tie_pin.py --netlist "$work/netlist.v" --out "$folder/netlist.v" \
        --instance "$how" --pin "$pin" > "$folder/tie_pin.log" 2>&1; then
      echo "bist_gate: self-test $copy: FAIL, the copy was not made: $(cat "$folder/tie_pin.log")"
      self_failed=$((self_failed + 1))
      continue
    fi
    sed 's/^/bist_gate: /' "$folder/tie_pin.log"
    sources=("$folder/netlist.v")
  else
    cp -r rtl "$folder/"
    if ! (cd "$folder" && patch -p1 --quiet) < "$how" > "$folder/patch.log" 2>&1; then
      echo "bist_gate: self-test $copy: FAIL, $how does not apply: $(head -n 1 "$folder/patch.log")"
      self_failed=$((self_failed + 1))
      continue
    fi
    echo "bist_gate: $copy: $how applied to a copy of the RTL in $folder/rtl"
    for file in "${design_sources[@]}"; do
      sources+=("$folder/$file")
    done
  fi

  run_set "$folder" 1 "${sources[@]}"
  read -r passed failed broken failed_cases <<< "$(count_set "$folder")"
  if [ "$broken" -ne 0 ]; then
    echo "bist_gate: self-test $copy: FAIL, $broken cases did not run to a result"
    self_failed=$((self_failed + 1))
  elif [ "$failed" -eq 0 ]; then
    echo "bist_gate: self-test $copy: FAIL, every case passed"
    self_failed=$((self_failed + 1))
  elif ! grep -q "^FAIL $target " "$folder/$target.seed1.result"; then
    echo "bist_gate: self-test $copy: FAIL, case $target passed, the copy was failed by $failed_cases"
    self_failed=$((self_failed + 1))
  else
    echo "bist_gate: self-test $copy: PASS, failed by $failed of ${#cases[@]} cases: $failed_cases"
  fi
done

elapsed=$(( $(date +%s) - started ))
if [ "$self_failed" -eq 0 ]; then
  echo "bist_gate: self-test PASS ($elapsed s)"
  exit 0
fi
echo "bist_gate: self-test FAIL, $self_failed parts ($elapsed s)"
exit 1
