#!/usr/bin/env bash
# Covariance loop latency at the strip macro pins

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${COVLOOP_WORK:-build/covloop}
simulator=${COVLOOP_SIM:-event}
seed=${COVLOOP_SEED:-1}
run_seconds=300
started=$(date +%s)

mode=test
case ${1:-} in
  "") ;;
  --self-test) mode=self-test ;;
  *)
    echo "usage: tests/covloop/run.sh [--self-test]"
    echo "covloop: FAIL, unknown argument $1"
    exit 2
    ;;
esac

# Check every source before a run
vectors=tests/cases/fma_vectors.hex
sources="tests/covloop/covloop_tb.sv rtl/vtl_fma_tree.sv rtl/vtl_fma_lzc.sv rtl/vtl_fma.sv rtl/vtl_cov_pht.sv rtl/vtl_cov_path.sv"
for file in $sources $vectors tools/simulate.sh; do
  if [ ! -f "$file" ]; then
    echo "covloop: FAIL, $file is missing"
    exit 1
  fi
done
mkdir -p "$work"

# Build the Verilator model once
if [ "$simulator" = verilator ]; then
  echo "covloop: building with Verilator"
  rm -rf "$work/verilator.obj"
  if ! timeout 900 verilator --binary --timing -j 4 -Wno-fatal --top-module covloop_tb \
      --Mdir "$work/verilator.obj" $sources > "$work/verilator_build.log" 2>&1; then
    echo "covloop: FAIL, the Verilator build failed, log $work/verilator_build.log"
    exit 1
  fi
elif [ "$simulator" != event ]; then
  echo "covloop: FAIL, unknown simulator $simulator"
  exit 2
fi

# Run the bench once with extra plusargs and keep its exit status in $status
run_bench() {
  local log=$1
  shift
  echo "covloop: running $(basename "$log" .log) with $simulator, seed $seed $*"
  case $simulator in
    event)
      timeout "$run_seconds" tools/simulate.sh --top covloop_tb --seed "$seed" $sources \
        +vectors=$vectors +seed="$seed" "$@" > "$log" 2>&1
      ;;
    verilator)
      timeout "$run_seconds" "$work/verilator.obj/Vcovloop_tb" +vectors=$vectors +seed="$seed" "$@" > "$log" 2>&1
      ;;
  esac
  status=$?
  [ "$status" -eq 124 ] && echo "covloop: $(basename "$log" .log) timed out after $run_seconds s"
  grep -E "^covloop: (worst|model|FAIL|PASS)" "$log" | sed 's/^/  /'
}

if [ "$mode" = test ]; then
  log=$work/covloop.log
  run_bench "$log"
  elapsed=$(( $(date +%s) - started ))
  if [ "$status" -eq 0 ] && grep -q "^covloop: PASS$" "$log" && grep -q "^covloop: worst read-to-write latency" "$log"; then
    echo "covloop: PASS ($elapsed s)"
    exit 0
  fi
  echo "covloop: FAIL, exit $status, log $log ($elapsed s)"
  exit 1
fi

# Self-test: a bound below the loop's latency, and one corrupted bank read, must each fail
failures=0

log=$work/self_test_latency.log
run_bench "$log" +max_latency=5
if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "^covloop: FAIL" "$log" \
    && grep -q "latency [0-9]* cycles, above the bound of 5" "$log"; then
  echo "covloop: self-test saw the expected failure with a bound of 5 cycles"
else
  echo "covloop: self-test FAIL, a bound of 5 cycles was not reported, exit $status, log $log"
  failures=$((failures + 1))
fi

log=$work/self_test_value.log
run_bench "$log" +fault_word=40
if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "^covloop: FAIL" "$log" \
    && grep -q "element (1,19) wrote [0-9a-f]*, expected fms" "$log"; then
  echo "covloop: self-test saw the expected failure with bank word 40 corrupted on its read"
else
  echo "covloop: self-test FAIL, the corrupted word 40 was not reported, exit $status, log $log"
  failures=$((failures + 1))
fi

elapsed=$(( $(date +%s) - started ))
if [ "$failures" -eq 0 ]; then
  echo "covloop: self-test PASS ($elapsed s)"
  exit 0
fi
echo "covloop: self-test FAIL ($elapsed s)"
exit 1
