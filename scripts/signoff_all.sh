#!/usr/bin/env bash
# Whole sign-off of the chip
set -uo pipefail
cd "$(dirname "$0")/.."

layout=${LAYOUT_DIR:-build/layout}
threads=${SIGNOFF_THREADS:-8}
out=build/signoff/vtl_chip
log=build/signoff/vtl_chip.log
passed=0
failed=0
failures=()

# Run one own check and count it
check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# Run the sign-off command on the final layout
mkdir -p build/signoff
echo "=== signoff run signoff/vtl_chip.toml"
signoff run signoff/vtl_chip.toml -j "$threads" --out "$out" ${SIGNOFF_ARGS:-} > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF|^figures' "$log"
verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
if [ $status -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("signoff: ${verdict:-no verdict}")
fi

# Sum the power table by unit for the run record; this reports and judges nothing
python3 scripts/power_by_unit.py "$out/power/instances.tsv" > build/signoff/power_by_unit.md \
  && cat build/signoff/power_by_unit.md

# Measure the checklist figures that the command does not
check checklist make --no-print-directory checklist LAYOUT_DIR="$layout"
check signal_layers python3 scripts/check_signal_layers.py "$layout/6_final.def"

# Simulate the delivered netlist (SIM_NETLIST), each check with its own bad case
check scan_shift make --no-print-directory scan-sim LAYOUT_DIR="$layout"
check reset_unknowns make --no-print-directory reset-xcheck LAYOUT_DIR="$layout" RESET_XCHECK_DIR=build/signoff/xcheck
check bist_netlist env BIST_FAULT_WORK=build/signoff/bist_fault \
  make --no-print-directory bist-fault-netlist LAYOUT_DIR="$layout"
check bist_netlist_self_test env BIST_FAULT_WORK=build/signoff/bist_fault_self_test \
  make --no-print-directory bist-fault-netlist-self-test LAYOUT_DIR="$layout"
check bist_gate_netlist env BIST_GATE_WORK=build/signoff/bist_gate \
  make --no-print-directory bist-gate-netlist LAYOUT_DIR="$layout"
check bist_gate_netlist_self_test env BIST_GATE_WORK=build/signoff/bist_gate_self_test \
  make --no-print-directory bist-gate-netlist-self-test LAYOUT_DIR="$layout"
check four_state_netlist env FOURSTATE_WORK=build/signoff/fourstate \
  make --no-print-directory four-state-netlist LAYOUT_DIR="$layout"
check four_state_netlist_self_test env FOURSTATE_WORK=build/signoff/fourstate_self_test \
  make --no-print-directory four-state-netlist-self-test LAYOUT_DIR="$layout"

# Hold the lane-count range, the BIST failure reports, the covariance loop latency and the
# testbench's four-state runs
for runner in tests/lanes/run.sh tests/bist_fault/run.sh tests/covloop/run.sh tests/fourstate/run.sh; do
  if [ -f "$runner" ]; then
    check "$(dirname "$runner" | xargs basename)" bash "$runner"
  else
    failed=$((failed + 1))
    failures+=("missing $runner")
  fi
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
