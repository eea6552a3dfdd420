#!/usr/bin/env bash
# Reciprocal seed bit sweep

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${RECIP_WORK:-build/recip}
jobs=${RECIP_JOBS:-4}
class_seconds=600
started=$(date +%s)

mode=test
case ${1:-} in
  "") ;;
  --all) mode=all ;;
  --self-test) mode=self-test ;;
  *)
    echo "usage: tests/recip_exhaustive/run.sh [--all | --self-test]"
    echo "recip: FAIL, unknown argument $1"
    exit 2
    ;;
esac
if [ "$jobs" -lt 1 ] || [ "$jobs" -gt 4 ]; then
  echo "recip: FAIL, RECIP_JOBS must be 1 to 4, not $jobs"
  exit 2
fi

# Check every source before a run
vectors=tests/cases/recip_vectors.hex
sources="rtl/vtl_fma_tree.sv rtl/vtl_fma_lzc.sv rtl/vtl_fma.sv rtl/vtl_recip_seed.sv
  tests/recip_exhaustive/recip_newton.sv tests/recip_exhaustive/recip_exhaustive_tb.sv"
for file in $sources $vectors; do
  if [ ! -f "$file" ]; then
    echo "recip: FAIL, $file is missing"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "recip: FAIL, verilator is not installed"
  exit 1
fi
mkdir -p "$work"
vector_total=$((16#$(grep -v '^//' $vectors | head -n 1 | tr -d ' \r')))

# Build the Verilator model
echo "recip: building with Verilator"
rm -rf "$work/obj"
if ! timeout 900 verilator --binary --timing -O3 -j "$jobs" -Wno-fatal --top-module recip_exhaustive_tb \
    --Mdir "$work/obj" $sources > "$work/verilator_build.log" 2>&1; then
  echo "recip: FAIL, the Verilator build failed, log $work/verilator_build.log"
  exit 1
fi
binary=$work/obj/Vrecip_exhaustive_tb

# Run one class (operand bits 31:23) into its own log, with extra plusargs
run_class() {
  local class=$1 log=$2
  shift 2
  timeout "$class_seconds" "$binary" +vectors=$vectors +class_first="$class" +class_last="$class" "$@" \
    > "$log" 2>&1
  echo $? > "$log.status"
}

# Run a list of classes over the workers, reporting progress
run_classes() {
  local folder=$1 classes=$2
  shift 2
  local total worker pids=() done_count
  rm -rf "$folder"
  mkdir -p "$folder"
  total=$(echo $classes | wc -w)
  for worker in $(seq 0 $((jobs - 1))); do
    (
      index=0
      for class in $classes; do
        if [ $((index % jobs)) -eq "$worker" ]; then
          run_class "$class" "$folder/class_$class.log" "$@"
        fi
        index=$((index + 1))
      done
    ) &
    pids+=($!)
  done
  while true; do
    sleep 15
    done_count=$(ls "$folder" | grep -c '\.status$')
    echo "recip: $done_count of $total classes done, $(( $(date +%s) - started )) s," \
      "differing so far $(cat "$folder"/*.log 2>/dev/null | awk '/^recip: class .* done, differing/ {sum += $9} END {print sum + 0}')"
    [ "$done_count" -ge "$total" ] && break
    local alive=0
    for pid in "${pids[@]}"; do
      kill -0 "$pid" 2> /dev/null && alive=1
    done
    [ "$alive" -eq 0 ] && break
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
}

# Add up the class logs of a folder, and set the totals and the list of broken classes
summarize() {
  local folder=$1 classes=$2 expected=$3
  operands=0; flagged=0; zero_seed=0; flushed=0; differing=0
  vector_errors=0; accuracy_misses=0; sanity_errors=0; not_nearest=0
  broken=""
  local class log status summary checks fields
  for class in $classes; do
    log=$folder/class_$class.log
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    summary=$(grep '^recip: summary ' "$log" 2>/dev/null)
    checks=$(grep '^recip: checks ' "$log" 2>/dev/null)
    if [ -z "$summary" ] || [ -z "$checks" ]; then
      broken="$broken $class(exit $status, no summary)"
      continue
    fi
    read -r -a fields <<< "$summary"
    if [ "${fields[3]}" -ne "$expected" ]; then
      broken="$broken $class(${fields[3]} operands)"
    fi
    operands=$((operands + fields[3]))
    flagged=$((flagged + fields[5]))
    zero_seed=$((zero_seed + fields[7]))
    flushed=$((flushed + fields[9]))
    differing=$((differing + fields[11]))
    read -r -a fields <<< "$checks"
    vector_errors=$((vector_errors + fields[5]))
    accuracy_misses=$((accuracy_misses + fields[7]))
    sanity_errors=$((sanity_errors + fields[9]))
    not_nearest=$((not_nearest + fields[11]))
    if [ "${fields[3]}" -ne "$vector_total" ]; then
      broken="$broken $class(${fields[3]} vectors)"
    fi
    if grep -q '^recip: PASS' "$log"; then
      [ "$status" = 0 ] || broken="$broken $class(PASS with exit $status)"
    elif grep -q '^recip: FAIL' "$log"; then
      [ "$status" != 0 ] || broken="$broken $class(FAIL with exit 0)"
    else
      broken="$broken $class(exit $status, no verdict)"
    fi
  done
  echo "recip: $operands operands, $flagged flagged, $zero_seed with a zero seed, $flushed flushed to zero"
  echo "recip: good chain against the model vectors $vector_errors mismatches, against 1/x $accuracy_misses misses" \
    "of more than one unit, $sanity_errors other errors, $not_nearest results one unit off the nearest"
  echo "recip: $differing operands give a different reciprocal"
}

# List the differing operands of a folder
list_differences() {
  local folder=$1
  cat "$folder"/class_*.log | grep '^recip: DIFF' | sort | head -n "${2:-20}" | sed 's/^/  /'
}

mantissas=$((1 << 23))
if [ "$mode" != self-test ]; then
  if [ "$mode" = all ]; then
    classes=$(seq 0 511)
  else
    # Both signs of the flagged, zero-seed and flush exponents and of their neighbours, and eight around 1.0
    classes=""
    for sign in 0 256; do
      for exponent in $(seq 0 7) $(seq 124 131) $(seq 248 255); do
        classes="$classes $((sign + exponent))"
      done
    done
  fi
  folder=$work/$mode
  echo "recip: sweeping $(echo $classes | wc -w) classes of $mantissas operands on $jobs workers, seed bit 0 inverted"
  run_classes "$folder" "$classes"
  summarize "$folder" "$classes" "$mantissas"
  list_differences "$folder" 40
  elapsed=$(( $(date +%s) - started ))
  if [ -n "$broken" ] || [ "$vector_errors" -ne 0 ] || [ "$accuracy_misses" -ne 0 ] || [ "$sanity_errors" -ne 0 ]; then
    echo "recip: FAIL, the sweep did not complete cleanly:${broken:- good chain errors}, logs $folder ($elapsed s)"
    exit 1
  fi
  if [ "$differing" -ne 0 ]; then
    echo "recip: FAIL, the inverted seed bit 0 changes $differing reciprocals, logs $folder ($elapsed s)"
    exit 1
  fi
  echo "recip: PASS, the inverted seed bit 0 changes no reciprocal ($elapsed s)"
  exit 0
fi

# Self-test: seed bit 8 inverted must change reciprocals, and a corrupted seed must break the good chain
failures=0
slice=1048575
classes="127 385"

echo "recip: self-test with seed bit 8 inverted on classes $classes, mantissas 0..$slice"
run_classes "$work/self_test_flip" "$classes" +flip_bit=8 +mantissa_last=$slice
summarize "$work/self_test_flip" "$classes" $((slice + 1))
list_differences "$work/self_test_flip" 4
if [ -z "$broken" ] && [ "$differing" -gt 0 ] && [ "$vector_errors" -eq 0 ] && [ "$accuracy_misses" -eq 0 ] \
    && [ "$sanity_errors" -eq 0 ] && grep -q '^recip: FAIL, seed bit 8 inverted changes' "$work"/self_test_flip/class_*.log \
    && ! grep -qv '^1$' "$work"/self_test_flip/*.status; then
  echo "recip: self-test saw the expected failure with seed bit 8 inverted"
else
  echo "recip: self-test FAIL, seed bit 8 inverted was not reported as a change"
  failures=$((failures + 1))
fi

echo "recip: self-test with seed bit 22 corrupted in both chains"
run_classes "$work/self_test_fault" "127" +seed_fault_bit=22 +mantissa_last=65535
summarize "$work/self_test_fault" "127" 65536
if [ "$vector_errors" -gt 0 ] && [ "$accuracy_misses" -gt 0 ] \
    && grep -q '^recip: FAIL, the good chain does not hold' "$work"/self_test_fault/class_127.log \
    && [ "$(cat "$work"/self_test_fault/class_127.log.status)" = 1 ]; then
  echo "recip: self-test saw the expected failure of the good chain with a corrupted seed"
else
  echo "recip: self-test FAIL, a corrupted seed was not reported"
  failures=$((failures + 1))
fi

elapsed=$(( $(date +%s) - started ))
if [ "$failures" -eq 0 ]; then
  echo "recip: self-test PASS ($elapsed s)"
  exit 0
fi
echo "recip: self-test FAIL ($elapsed s)"
exit 1
