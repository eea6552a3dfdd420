#!/usr/bin/env bash
# Whole sign-off of revision B
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-8}
config=signoff/vtl_chip_revb.toml
out=${REVB_SIGNOFF_OUT:-build/signoff/vtl_chip_revb}
log=$out.log
passed=0
failed=0
failures=()

# Extra make arguments, such as another layout standing in for revision B's
read -r -a make_args <<< "${REVB_ARGS:-}"

# Run one own check and count it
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

revb() {
  make --no-print-directory "$@" "${make_args[@]}"
}

# Copy the release's sources with revision B's patches applied
check sources revb revb-src

# Run the sign-off command on revision B's layout
mkdir -p "$(dirname "$out")"
echo "=== signoff run $config"
if [ -f "$config" ]; then
  signoff run "$config" -j "$threads" --out "$out" ${SIGNOFF_ARGS:-} > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF|^figures' "$log"
  verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
else
  status=1
  verdict="no $config"
  echo "signoff: FAIL, $verdict"
fi
if [ $status -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("signoff: ${verdict:-no verdict}")
fi

# Write and read back the hand-off views, with the pinout held to the release's
check views revb revb-views
check views_self_test revb revb-views-self-test

# Hold the change to the metal and via masks, and see the comparison fail on a moved cell
check masks revb revb-masks
check masks_self_test revb masks-self-test-run

# Measure the checklist figures that the command does not, each script with its bad case
check checklist revb revb-checklist
check checklist_self_test revb revb-checklist-self-test
check signal_layers revb revb-signal-layers

# Simulate the delivered netlist, each check with its own bad case
check scan_shift revb revb-scan-sim
check reset_unknowns revb revb-reset-xcheck
check bist_netlist revb revb-bist-netlist
check bist_netlist_self_test revb revb-bist-netlist-self-test
check four_state_netlist revb revb-four-state-netlist
check four_state_netlist_self_test revb revb-four-state-netlist-self-test

# Hold the lane-count range, the BIST failure reports and the four-state runs on revision B's RTL
check lanes revb revb-lanes-test
check bist_fault revb revb-bist-fault-test
check fourstate revb revb-four-state-test

# Keep the covariance loop's latency figure only while its sources are the release's
covloop_unchanged() {
  local file
  for file in vtl_fma_tree.sv vtl_fma_lzc.sv vtl_fma.sv vtl_cov_pht.sv vtl_cov_path.sv; do
    cmp "rtl/$file" "build/revb/src/rtl/$file" || return 1
  done
  echo "covloop: revision B's covariance loop sources equal the release's"
}
check covloop_sources covloop_unchanged

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
