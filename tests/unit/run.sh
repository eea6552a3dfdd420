#!/usr/bin/env bash
# Unit testbenches against the reference model vectors

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${UNIT_WORK:-build/model/unit}
simulator=${SIM:-event}
export PYTHONDONTWRITEBYTECODE=1
rm -rf "$work"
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

# Kit cells behind the wrappers: the kit's own models in the simulator, a
# behavioural clock gate in Verilator, which cannot run the kit's gate
kit_verilog=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
case $simulator in
  event)
    cell_options="--gates --lib $kit_verilog/sg13g2_stdcell.v --lib $kit_verilog/sg13g2_udp.v"
    cell_files="$kit_verilog/sg13g2_stdcell.v $kit_verilog/sg13g2_udp.v"
    ;;
  verilator)
    cell_options="tests/unit/cell_models.sv"
    cell_files="tests/unit/cell_models.sv"
    ;;
  *)
    echo "unknown simulator $simulator"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac

# Run one testbench and return its exit status; Verilator builds once per top
run_bench() {
  local top=$1
  local sources=$2
  local log=$3
  shift 3

  case $simulator in
    event)
      timeout 120 tools/simulate.sh --top "$top" --seed 1 $cell_options $sources "$@" > "$log" 2>&1
      ;;
    verilator)
      if [ ! -x "$work/$top.obj/V$top" ]; then
        timeout 600 verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" \
          --Mdir "$work/$top.obj" $sources $cell_options > "$work/$top.build.log" 2>&1 || return 1
      fi
      timeout 120 "$work/$top.obj/V$top" "$@" > "$log" 2>&1
      ;;
  esac
}

# Check that every source exists before a run
sources_present() {
  local name=$1
  local file
  shift
  for file in "$@" $cell_files; do
    if [ ! -f "$file" ]; then
      report FAIL "$name" "$file is missing"
      return 1
    fi
  done
}

# Build and run one testbench, then look for its own verdict line
simulate() {
  local name=$1
  local top=$2
  local sources=$3
  shift 3
  local log=$work/$name.log

  sources_present "$name" $sources || return
  echo "running $name with $simulator"
  run_bench "$top" "$sources" "$log" "$@"
  local status=$?
  grep -E "^(mismatch|FAIL|PASS)" "$log" | head -5 | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q "^PASS $top" "$log"; then
    report PASS "$name" ""
  else
    report FAIL "$name" "exit $status, log $log"
  fi
}

# Expect a testbench to reject vectors with one wrong expected word
expect_rejection() {
  local name=$1
  local top=$2
  local sources=$3
  local pattern=$4
  shift 4
  local log=$work/$name.log

  sources_present "$name" $sources || return
  echo "running $name with one corrupted expected word"
  run_bench "$top" "$sources" "$log" "$@"
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $top" "$log" && grep -q "$pattern" "$log"; then
    report PASS "$name" ""
  else
    report FAIL "$name" "corruption not reported, exit $status, log $log"
  fi
}

# Flip bit 0 of one field of one line in a copy of a vector file
corrupt() {
  python3 - "$@" <<'EOF'
import sys
source, target, line, field = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lines = open(source).read().splitlines()
fields = lines[line].split()
fields[field] = f"{int(fields[field], 16) ^ 1:08x}"
lines[line] = " ".join(fields)
open(target, "w").write("\n".join(lines) + "\n")
EOF
}

# Model self-checks
for check in fp lane; do
  echo "running model_${check}_check"
  if python3 model/check_vtl_$check.py > "$work/model_${check}_check.log" 2>&1; then
    report PASS "model_${check}_check" ""
  else
    report FAIL "model_${check}_check" "log $work/model_${check}_check.log"
  fi
done

# Committed vectors against their generators, and lane rule changes against the scenarios
echo "running arith_vectors_current"
if python3 model/gen_arith_vectors.py --out "$work/arith" > "$work/arith_vectors_current.log" 2>&1 &&
   cmp -s "$work/arith/fma_vectors.hex" tests/cases/fma_vectors.hex &&
   cmp -s "$work/arith/recip_vectors.hex" tests/cases/recip_vectors.hex &&
   cmp -s "$work/arith/cvt_vectors.hex" tests/cases/cvt_vectors.hex; then
  report PASS arith_vectors_current ""
else
  report FAIL arith_vectors_current "committed vectors differ from model/gen_arith_vectors.py"
fi
echo "running lane_rule_probes"
if python3 model/probe_lane_rules.py > "$work/lane_rule_probes.log" 2>&1; then
  report PASS lane_rule_probes ""
else
  grep "^FAIL" "$work/lane_rule_probes.log" | sed 's/^/  /'
  report FAIL lane_rule_probes "log $work/lane_rule_probes.log"
fi

# Filter microprogram on the instruction-set model against the reference
echo "running filter_iss"
if python3 model/compare_filter.py > "$work/filter_iss.log" 2>&1; then
  report PASS filter_iss ""
else
  grep -E "^difference" "$work/filter_iss.log" | head -8 | sed 's/^/  /'
  report FAIL filter_iss "log $work/filter_iss.log"
fi

# Turn the first FMS of the program into an FMA, which the comparison must catch
python3 - tests/cases/filter_rom.hex "$work/filter_rom_bad.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().splitlines()
for index, line in enumerate(lines):
    if line.strip() and not line.startswith("//") and int(line, 16) >> 26 == 0x02:
        lines[index] = f"{int(line, 16) & ~(0x3F << 26) | (0x01 << 26):08x}"
        break
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF
echo "running filter_iss_bad_rom with one FMS turned into an FMA"
if python3 model/compare_filter.py --rom "$work/filter_rom_bad.hex" > "$work/filter_iss_bad_rom.log" 2>&1; then
  report FAIL filter_iss_bad_rom "the changed program was not caught, log $work/filter_iss_bad_rom.log"
elif grep -q "^difference" "$work/filter_iss_bad_rom.log"; then
  report PASS filter_iss_bad_rom ""
else
  report FAIL filter_iss_bad_rom "no comparison ran, log $work/filter_iss_bad_rom.log"
fi

# Half-ready events and the revision switch on the instruction-set model
echo "running half_ready_model"
if python3 tests/unit/check_half_ready.py > "$work/half_ready_model.log" 2>&1; then
  report PASS half_ready_model ""
else
  grep "^FAIL" "$work/half_ready_model.log" | head -8 | sed 's/^/  /'
  report FAIL half_ready_model "log $work/half_ready_model.log"
fi

# Keep an event that arrives during a cycle, replacing one kept before, which the check must catch
mkdir -p "$work/model_kept"
cp model/*.py "$work/model_kept/"
echo "running half_ready_model_kept with events kept during a cycle"
if ! python3 - "$work/model_kept/vtl_iss.py" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
rule = "if self.busy or not self.filt_run or self.mbist_active:"
if text.count(rule) != 1:
    sys.exit(f"the drop rule is not found once in {path}")
open(path, "w").write(text.replace(rule, "if not self.filt_run or self.mbist_active:"))
EOF
then
  report FAIL half_ready_model_kept "the model could not be changed"
elif python3 tests/unit/check_half_ready.py --model "$work/model_kept" > "$work/half_ready_model_kept.log" 2>&1; then
  report FAIL half_ready_model_kept "the kept events were not caught, log $work/half_ready_model_kept.log"
elif grep -q "^FAIL drop_during_cycle" "$work/half_ready_model_kept.log"; then
  report PASS half_ready_model_kept ""
else
  report FAIL half_ready_model_kept "no drop test failed, log $work/half_ready_model_kept.log"
fi

# FMA, with vector 5 corrupted once
fma_sources="rtl/vtl_fma_tree.sv rtl/vtl_fma_lzc.sv rtl/vtl_fma.sv tests/unit/fma_tb.sv"
simulate fma fma_tb "$fma_sources"
corrupt tests/cases/fma_vectors.hex "$work/fma_bad.hex" 7 4
expect_rejection fma_bad_result fma_tb "$fma_sources" "^mismatch vector 5:" +vectors="$work/fma_bad.hex"

# Reciprocal seed and converters, each with one corrupted expected word
recip_sources="rtl/vtl_recip_seed.sv tests/unit/recip_seed_tb.sv"
simulate recip_seed recip_seed_tb "$recip_sources"
corrupt tests/cases/recip_vectors.hex "$work/recip_bad.hex" 7 1
expect_rejection recip_seed_bad_result recip_seed_tb "$recip_sources" "^mismatch vector 5:" +vectors="$work/recip_bad.hex"

cvt_sources="rtl/vtl_fma_lzc.sv rtl/vtl_fp_cvt.sv tests/unit/fp_cvt_tb.sv"
simulate fp_cvt fp_cvt_tb "$cvt_sources"
corrupt tests/cases/cvt_vectors.hex "$work/cvt_bad.hex" 7 3
expect_rejection fp_cvt_bad_result fp_cvt_tb "$cvt_sources" "^mismatch vector 5:" +vectors="$work/cvt_bad.hex"

# Correlator lane, one run per scenario, with word 3 of record 1 corrupted once
lane_sources="rtl/vtl_pkg.sv rtl/vtl_clkgate.sv rtl/vtl_code_gen.sv rtl/vtl_lane_mixer.sv rtl/vtl_lane.sv tests/unit/lane_tb.sv"
for scenario in track events tick reset; do
  simulate "lane_$scenario" lane_tb "$lane_sources" +scenario=$scenario
done
mkdir -p "$work/lane_bad"
cp tests/cases/lane_tick_samples.hex tests/cases/lane_tick_events.hex "$work/lane_bad/"
corrupt tests/cases/lane_tick_dumps.hex "$work/lane_bad/lane_tick_dumps.hex" 3 4
expect_rejection lane_bad_record lane_tb "$lane_sources" "^mismatch record 1 word 3" +scenario=tick +cases="$work/lane_bad"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
