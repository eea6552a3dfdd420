#!/usr/bin/env bash
# BIST background flag equivalence proof

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BIST_BG_WORK:-build/bist_bg_proof}
depth=80
proof_seconds=1800
started=$(date +%s)

mode=proof
case ${1:-} in
  "") ;;
  --self-test) mode=self-test ;;
  *)
    echo "usage: tests/bist_bg_proof/run.sh [--self-test]"
    echo "bist-bg-proof: FAIL, unknown argument $1"
    exit 2
    ;;
esac

fail() {
  echo "bist-bg-proof: FAIL, $1 ($(( $(date +%s) - started )) s)"
  exit 1
}

# Check the tools and sources before any run
engine=rtl/vtl_mbist_engine.sv
misr=rtl/vtl_misr_not.sv
gate=tests/bist_bg_proof/bist_bg_clkgate.sv
miter=tests/bist_bg_proof/bist_bg_miter.sv
for tool in yosys sby yosys-smtbmc yices-smt2 python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$engine" "$misr" "$gate" "$miter"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Copy the engine as vtl_mbist_engine_mutant with one change, and fail when the change does not
# apply exactly once. background_self_check is the sign-off's surviving mutant: the SELF_CHECK
# match of the flag's multiplexer inverted, so that the flag is cleared in every state but RUN and
# SELF_CHECK, and held in SELF_CHECK. pattern_inverted writes the flag's opposite pattern in RUN.
make_mutant() {
  local change=$1
  local folder=$2
  mkdir -p "$folder"
  python3 - "$engine" "$folder/vtl_mbist_engine_mutant.sv" "$change" << 'EOF'
import re
import sys

source, target, change = sys.argv[1:]
text = open(source).read()


def replace_once(text, before, after):
    if text.count(before) != 1:
        sys.exit(f"'{before.strip()}' is in the engine {text.count(before)} times, not once")
    return text.replace(before, after)


text = replace_once(text, "module vtl_mbist_engine (", "module vtl_mbist_engine_mutant (")
if change == "background_self_check":
    arm = re.search(r"\n        SELF_CHECK: begin\n(.*?)\n        end\n", text, re.S)
    if not arm:
        sys.exit("the SELF_CHECK arm was not found")
    body = replace_once(arm.group(1), "          background <= 1'b0;\n", "")
    text = text[:arm.start(1)] + body + text[arm.end(1):]
    text = replace_once(text, "      case (state)\n",
                        "      if (state != SELF_CHECK && state != RUN) begin\n"
                        "        background <= 1'b0;\n"
                        "      end\n\n"
                        "      case (state)\n")
elif change == "unchanged":
    pass
elif change == "pattern_inverted":
    text = replace_once(text, "assign pattern = background ? 32'd0 : CHECKERBOARD;",
                        "assign pattern = !background ? 32'd0 : CHECKERBOARD;")
else:
    sys.exit(f"unknown change {change}")
open(target, "w").write(text)
EOF
}

# Check a copy against the mutant in the form that the sign-off makes it: in the elaborated engine,
# the select of the flag's $pmux that the comparator of the 'SELF_CHECK: begin' match drives is
# inverted, and the multiplexers are then made into a tree. Every signal of the two must be proven
# equal, the flag included.
cross_check() {
  local folder=$1
  local elaborate="read_slang -j 1 --top vtl_mbist_engine $gate $misr $engine; proc; flatten"
  elaborate="$elaborate; opt_expr -mux_undef -mux_bool; opt_clean; wreduce; opt_clean"
  if ! yosys -q -l "$folder/elaborate.log" -p "$elaborate; write_json $folder/engine.json" > /dev/null 2>&1; then
    echo "the engine could not be elaborated, log $folder/elaborate.log"
    return 1
  fi
  local select
  select=$(python3 - "$folder/engine.json" "$engine" << 'EOF'
import json
import sys

module = json.load(open(sys.argv[1]))["modules"]["vtl_mbist_engine"]
lines = open(sys.argv[2]).read().split("\n")
match_lines = [number + 1 for number, line in enumerate(lines) if line.strip() == "SELF_CHECK: begin"]
if len(match_lines) != 1:
    sys.exit(f"'SELF_CHECK: begin' is in the engine {len(match_lines)} times, not once")
where = f"vtl_mbist_engine.sv:{match_lines[0]}."
cells = module["cells"]
flag = module["netnames"]["background"]["bits"]
flops = [cell for cell in cells.values() if cell["connections"].get("Q") == flag]
if len(flops) != 1:
    sys.exit(f"the flag has {len(flops)} flops, not one")
muxes = [(name, cell) for name, cell in cells.items()
         if cell["type"] == "$pmux" and cell["connections"]["Y"] == flops[0]["connections"]["D"]]
if len(muxes) != 1:
    sys.exit(f"the flag's D input has {len(muxes)} $pmux drivers, not one")
name, mux = muxes[0]
found = []
for index, select in enumerate(mux["connections"]["S"]):
    for cell in cells.values():
        if cell["type"] == "$eq" and cell["connections"]["Y"] == [select] \
                and cell["attributes"].get("src", "").split("|")[0].split("/")[-1].startswith(where):
            found.append(index)
if len(found) != 1:
    sys.exit(f"the flag's $pmux has {len(found)} selects from the SELF_CHECK match, not one")
print(name, found[0])
EOF
  ) || {
    echo "$select"
    return 1
  }
  local cell=${select% *}
  local bit=${select#* }
  {
    echo "$elaborate"
    echo "mutate -mode inv -module vtl_mbist_engine -cell $cell -port S -portbit $bit"
    echo "pmuxtree"
    echo "rename vtl_mbist_engine select_inverted"
    echo "design -stash select_inverted"
    echo "read_slang -j 1 --top vtl_mbist_engine_mutant $gate $misr $folder/vtl_mbist_engine_mutant.sv; proc; flatten"
    echo "design -copy-from select_inverted -as select_inverted select_inverted"
    echo "async2sync"
    echo "equiv_make select_inverted vtl_mbist_engine_mutant equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq 2"
    echo "equiv_induct -seq 2"
    echo "equiv_status -assert"
  } > "$folder/cross_check.ys"
  if ! yosys -l "$folder/cross_check.log" -s "$folder/cross_check.ys" > /dev/null 2>&1; then
    echo "the copy differs from the inverted select of $cell, bit $bit: $(grep -m 1 -o "Found [0-9]* unproven .* in 'equiv_status -assert'" "$folder/cross_check.log" || echo "no result"), log $folder/cross_check.log"
    return 1
  fi
  echo "the copy equals the inverted select of $cell, bit $bit: $(grep -m 1 "Of those cells" "$folder/cross_check.log" | sed 's/^ *//')"
}

# Prove the miter on one mutant copy into its own folder, with the state invariants or without
prove() {
  local folder=$1
  local invariants=$2
  local seconds=$3
  cat > "$folder/bist_bg.sby" << EOF
[options]
mode prove
depth $depth
timeout $seconds

[engines]
smtbmc yices

[script]
read_slang -j 1 --top bist_bg_miter -G STATE_INVARIANTS=$invariants bist_bg_clkgate.sv vtl_misr_not.sv vtl_mbist_engine.sv vtl_mbist_engine_mutant.sv bist_bg_miter.sv
prep -top bist_bg_miter

[files]
$root/$gate
$root/$misr
$root/$engine
$root/$folder/vtl_mbist_engine_mutant.sv
$root/$miter
EOF
  local begin
  begin=$(date +%s)
  timeout $((seconds + 120)) sby -j 2 -f -d "$folder/sby" "$folder/bist_bg.sby" > "$folder/sby.log" 2>&1
  echo $? > "$folder/sby.status"
  echo $(( $(date +%s) - begin )) > "$folder/sby.seconds"
}

# Judge a run: PASS only for a k-induction proof that both engines report, FAIL only for a base
# case counterexample on a named assertion, UNDECIDED for anything else
judge() {
  local folder=$1
  local status log induction last_step
  status=$(cat "$folder/sby.status" 2>/dev/null || echo missing)
  log=$folder/sby.log
  induction=$folder/sby/engine_0/logfile_induction.txt
  if [ ! -s "$log" ]; then
    echo "UNDECIDED no log"
  elif grep -q "DONE (PASS, rc=0)" "$log" && [ "$status" = 0 ] \
      && grep -q "returned pass for basecase" "$log" && grep -q "returned pass for induction" "$log" \
      && grep -q "successful proof by k-induction" "$log" && grep -q "Temporal induction successful" "$induction"; then
    last_step=$(grep "Trying induction in step" "$induction" | tail -n 1 | sed 's/.*step \([0-9]*\)\.\..*/\1/')
    echo "PASS induction depth $((depth - last_step)), base case $depth steps"
  elif grep -q "DONE (FAIL, rc=2)" "$log" && [ "$status" = 2 ] \
      && grep -q "counterexample trace \[basecase\]" "$log" \
      && grep -q "failed assertion bist_bg_miter\.[a-z_.]* at .* step [0-9]*" "$log"; then
    echo "FAIL $(grep -m 1 "failed assertion" "$log" | sed 's/.*failed assertion bist_bg_miter\.\([a-z_.]*\) at .* step \([0-9]*\).*/\1 at step \2/')"
  elif grep -q "DONE (" "$log"; then
    echo "UNDECIDED $(grep "DONE (" "$log" | sed 's/.*DONE (\([^)]*\)).*/\1/'), exit $status"
  else
    echo "UNDECIDED no result, exit $status"
  fi
}

if [ "$mode" = proof ]; then
  folder=$work/background_self_check
  rm -rf "$folder"
  echo "bist-bg-proof: copying the engine with the background flag's SELF_CHECK match inverted"
  make_mutant background_self_check "$folder" || fail "the mutant copy could not be made"
  echo "bist-bg-proof: checking the copy against the sign-off's form of the mutation"
  result=$(cross_check "$folder") || fail "$result"
  echo "bist-bg-proof: $result"
  echo "bist-bg-proof: proving every output equal by k-induction, depth $depth, smtbmc with yices"
  prove "$folder" 1 "$proof_seconds"
  verdict=$(judge "$folder")
  elapsed=$(( $(date +%s) - started ))
  echo "bist-bg-proof: $verdict, sby $(cat "$folder/sby.seconds") s, log $folder/sby.log"
  if [ "${verdict%% *}" = PASS ]; then
    echo "bist-bg-proof: PASS, the mutant's outputs equal the engine's for all time ($elapsed s)"
    exit 0
  fi
  fail "the proof was not decided equal: $verdict"
fi

# Self-test: a copy that changes the outputs must give a counterexample, the cross-check must tell
# other copies from the mutant, and a proof that cannot close or runs out of time must not pass
failures=0
check() {
  local name=$1
  local expected=$2
  local verdict
  verdict=$(judge "$work/selftest/$name")
  if [[ "$verdict" == $expected ]]; then
    echo "bist-bg-proof: self-test $name: $verdict, as expected (sby $(cat "$work/selftest/$name/sby.seconds") s)"
  else
    echo "bist-bg-proof: self-test $name: FAIL, $verdict where '$expected' was expected, log $work/selftest/$name/sby.log"
    failures=$((failures + 1))
  fi
}

rm -rf "$work/selftest"

echo "bist-bg-proof: self-test with the flag's pattern inverted in RUN"
make_mutant pattern_inverted "$work/selftest/pattern_inverted" || fail "the pattern_inverted copy could not be made"
prove "$work/selftest/pattern_inverted" 1 "$proof_seconds"
check pattern_inverted "FAIL bist_din_equal at step *"

# The cross-check must refuse a copy that differs in another signal, and one with the flag unchanged
make_mutant unchanged "$work/selftest/unchanged" || fail "the unchanged copy could not be made"
for name in pattern_inverted unchanged; do
  if result=$(cross_check "$work/selftest/$name"); then
    echo "bist-bg-proof: self-test cross_check $name: FAIL, the copy was taken for the mutant: $result"
    failures=$((failures + 1))
  elif [[ "$result" != "the copy differs from the inverted select"* ]]; then
    echo "bist-bg-proof: self-test cross_check $name: FAIL, the check did not run: $result"
    failures=$((failures + 1))
  else
    echo "bist-bg-proof: self-test cross_check $name: $result, as expected"
  fi
done

echo "bist-bg-proof: self-test of the mutant on the outputs alone, without the state invariants"
make_mutant background_self_check "$work/selftest/outputs_only" || fail "the outputs_only copy could not be made"
prove "$work/selftest/outputs_only" 0 "$proof_seconds"
check outputs_only "UNDECIDED UNKNOWN*"

echo "bist-bg-proof: self-test of the same with a 10 s limit"
make_mutant background_self_check "$work/selftest/time_limit" || fail "the time_limit copy could not be made"
prove "$work/selftest/time_limit" 0 10
check time_limit "UNDECIDED TIMEOUT*"

elapsed=$(( $(date +%s) - started ))
if [ "$failures" -eq 0 ]; then
  echo "bist-bg-proof: self-test PASS ($elapsed s)"
  exit 0
fi
echo "bist-bg-proof: self-test FAIL, $failures of 5 cases ($elapsed s)"
exit 1
