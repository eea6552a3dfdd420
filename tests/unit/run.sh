#!/usr/bin/env bash
# Unit testbenches against the reference model vectors

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${UNIT_WORK:-build/model/unit}
simulator=${SIM:-poppy}
export PYTHONDONTWRITEBYTECODE=1
mkdir -p "$work"

passed=0
failed=0

# Record one result line
report() {
  local status=$1
  local name=$2
  local detail=$3
  echo "$status $name${detail:+ ($detail)}"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Build and run one testbench, then look for its own verdict line
simulate() {
  local name=$1
  local top=$2
  local sources=$3
  shift 3
  local log=$work/$name.log
  local file

  for file in $sources; do
    if [ ! -f "$file" ]; then
      report FAIL "$name" "$file is missing"
      return
    fi
  done

  echo "running $name with $simulator"
  case $simulator in
    poppy)
      timeout 120 poppy sim $sources --top "$top" --seed 1 "$@" > "$log" 2>&1
      ;;
    verilator)
      timeout 300 verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" \
        --Mdir "$work/$name.obj" $sources > "$log.build" 2>&1 &&
        timeout 120 "$work/$name.obj/V$top" "$@" > "$log" 2>&1
      ;;
    *)
      report FAIL "$name" "unknown simulator $simulator"
      return
      ;;
  esac
  local status=$?

  grep -E "^(mismatch|FAIL|PASS)" "$log" | head -5 | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q "^PASS $top" "$log"; then
    report PASS "$name" ""
  else
    report FAIL "$name" "exit $status, log $log"
  fi
}

# Expect a testbench to reject a vector file with one wrong result
expect_rejection() {
  local name=$1
  local top=$2
  local sources=$3
  local vectors=$4
  local column=$5
  local bad=$work/$name.hex
  local log=$work/$name.log

  python3 - "$vectors" "$bad" "$column" <<'EOF'
import sys
source, target, column = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().splitlines()
fields = lines[7].split()
fields[column] = f"{int(fields[column], 16) ^ 1:08x}"
lines[7] = " ".join(fields)
open(target, "w").write("\n".join(lines) + "\n")
EOF
  echo "running $name with one corrupted vector"
  case $simulator in
    poppy)
      timeout 120 poppy sim $sources --top "$top" --seed 1 +vectors="$bad" > "$log" 2>&1
      ;;
    verilator)
      timeout 120 "$work/${top%_tb}.obj/V$top" +vectors="$bad" > "$log" 2>&1
      ;;
  esac
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $top" "$log" && grep -q "^mismatch vector 5:" "$log"; then
    report PASS "$name" ""
  else
    report FAIL "$name" "corrupted vector not reported, exit $status, log $log"
  fi
}

# Model self-check
echo "running model_fp_check"
if python3 model/check_vtl_fp.py > "$work/model_fp_check.log" 2>&1; then
  report PASS model_fp_check ""
else
  report FAIL model_fp_check "log $work/model_fp_check.log"
fi

# Arithmetic units
fma_sources="rtl/vtl_fma_tree.sv rtl/vtl_fma_lzc.sv rtl/vtl_fma.sv tests/unit/fma_tb.sv"
simulate fma fma_tb "$fma_sources"
if [ -f rtl/vtl_fma.sv ]; then
  expect_rejection fma_bad_result fma_tb "$fma_sources" tests/cases/fma_vectors.hex 4
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
