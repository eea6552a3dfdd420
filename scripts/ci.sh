#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named check and count it
check() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Judge a sign-off run by its verdict line
signoff_verdict() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 30 "$log"
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && [ $status -eq 0 ]
}

mkdir -p build/ci

# Generated sources match their generators
check rom_current python3 scripts/asm_filter.py --check
check misr_constants python3 scripts/misr_signature.py --check rtl/vtl_mbist_engine.sv rtl/vtl_misr_not.sv

# Own checks fail on bad inputs
check signal_layers_self_test bash -c 'python3 scripts/check_signal_layers.py tests/cases/signal_above_metal5.def; test $? -eq 1'

# Unit tests against the bit-accurate model
check unit_tests bash tests/unit/run.sh

# Memory BIST failure reports, and the test's own failure on a wrong expectation
check bist_fault make --no-print-directory bist-fault-test
check bist_fault_self_test make --no-print-directory bist-fault-self-test

# Covariance loop latency at the strip pins, and the test's own failure on a tighter bound
check covloop make --no-print-directory covloop-test
check covloop_self_test make --no-print-directory covloop-self-test

# Testbench runs in four states, and the test's own failure on bad runs
check four_state make --no-print-directory four-state-test
check four_state_self_test make --no-print-directory four-state-self-test
check reset_xcheck_rtl make --no-print-directory reset-xcheck-rtl RESET_XCHECK_DIR=build/ci/xcheck_rtl

# Filter cycle at the lane-count range, and the test's own failure on bad logs
check lanes make --no-print-directory lanes-test
check lanes_self_test make --no-print-directory lanes-self-test

# Macro pins at domain resets, and the bench's own failure on three faulty copies of the RTL
check pins bash tests/pins/run.sh
check pins_self_test bash tests/pins/run.sh --self-test

# Reciprocal seed over 48 operand classes, and the sweep's own failure on a live seed bit
check recip_exhaustive_self_test make --no-print-directory recip-exhaustive-self-test

# Filter epoch count wrap with the record mask, and the test's own failure on five wrong copies
check epoch_wrap make --no-print-directory epoch-wrap
check epoch_wrap_self_test make --no-print-directory epoch-wrap-self-test

# Half ready during a filter cycle at a slowed core clock, and the test's own failure on a copy that keeps it
check half_drop make --no-print-directory half-drop
check half_drop_self_test make --no-print-directory half-drop-self-test

# Clock gates of the BIST engines and the host bridge
check bist_gate make --no-print-directory bist-gate
check bist_gate_self_test make --no-print-directory bist-gate-self-test
check host_gate make --no-print-directory host-gate
check host_gate_self_test make --no-print-directory host-gate-self-test
check host_reset make --no-print-directory host-reset
check host_reset_self_test make --no-print-directory host-reset-self-test

# Lock, design description and the bench with its coverage and mutants
check signoff_bench signoff_verdict build/ci/signoff_bench.log \
  signoff/vtl_chip.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_bench

# Flow through global placement and scan stitching
check flow_place make scan

# Placed netlist against the RTL
check equivalence make equiv

# Constraints and taps on the placed design
check signoff_early signoff_verdict build/ci/signoff_early.log \
  signoff/vtl_chip.toml --early build/layout/5_scan.def -j 8 --out build/signoff/ci_early

# Floorplan and scan targets
check floorplan make check-floorplan
check scan_chains python3 scripts/check_chains.py build/layout/5_scan.def

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
