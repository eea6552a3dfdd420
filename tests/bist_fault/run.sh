#!/usr/bin/env bash
# Memory BIST failure reports of the chip

set -u
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
core_1p=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
core_2p=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
bench=tests/bist_fault/bist_fault_tb.sv
design=${BIST_FAULT_DESIGN:-design.json}
parallel=4
case_timeout=240
started=$(date +%s)

mode=all
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --self-test)
      mode=self-test
      shift
      ;;
    --netlist)
      if [ $# -lt 2 ] || [ -z "$2" ]; then
        echo "bist_fault: FAIL, --netlist needs a file"
        exit 1
      fi
      netlist=$2
      shift 2
      ;;
    *)
      echo "usage: tests/bist_fault/run.sh [--self-test] [--netlist FILE]"
      echo "bist_fault: FAIL, unknown option $1"
      exit 1
      ;;
  esac
done
if [ -n "$netlist" ]; then
  work=${BIST_FAULT_WORK:-build/netsim/bist_fault}
else
  work=${BIST_FAULT_WORK:-build/bistfault}
fi

# Give up before any simulation
abort() {
  echo "bist_fault: $1"
  echo "bist_fault: FAIL"
  exit 1
}

# Macros in the bit order of MBIST[7:0]
macros=(u_mem_cov0 u_mem_cov1 u_mem_fp0 u_mem_fp1 u_mem_chan u_mem_filt u_mem_meas u_mem_dump)

# Stuck bit of each engine's signature register, spread over the register and both values
misr_bits=3,7,11,15,19,23,27,31
misr_values=1,0,1,0,1,0,1,0

# Check every input, and take the RTL list or the netlist
libraries=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || abort "no netlist $netlist"
  sources=("$work/netlist.v")
else
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || abort "$design gives no RTL list"
  read -r -a sources <<< "$rtl"
  for file in "${sources[@]}"; do
    [ -f "$file" ] || abort "missing $file"
  done
fi
library_args=()
for file in "$bench" "${libraries[@]}" "$core_1p" "$core_2p" tools/simulate.sh tests/bist_fault/misr_force.py; do
  [ -f "$file" ] || abort "missing $file"
done
for file in "${libraries[@]}"; do
  library_args+=(--lib "$file")
done
rm -rf "$work/cases"
mkdir -p "$work/models" "$work/cases"

# Copy the netlist without bond pads, which have no model
if [ -n "$netlist" ]; then
  echo "bist_fault: netlist $netlist"
  awk '/^[ \t]*bondpad_70x70[ \t]/ {skip = 1} !skip {print} skip && /;/ {skip = 0}' "$netlist" > "$work/netlist.v" \
    || abort "cannot copy $netlist"
  echo "bist_fault: $(grep -c -E '^\s*bondpad_70x70\s' "$netlist") bond pads dropped," \
    "$(grep -c -E '^\s*sg13g2_\w+ spare_' "$work/netlist.v") spare cells kept"
else
  echo "bist_fault: RTL of $design"
fi

# Expect another ID only where one is named
id_args=()
if [ -n "${BIST_FAULT_CHIP_ID:-}" ]; then
  id_args=("+chip_id=$BIST_FAULT_CHIP_ID")
  echo "bist_fault: ID 0x$BIST_FAULT_CHIP_ID expected"
fi

# Write the signature register forces with the names of the RTL or of the netlist
force_args=(--bits "$misr_bits" --values "$misr_values" --macros "$(IFS=,; echo "${macros[*]}")" --out "$work/misr_force.sv")
[ -n "$netlist" ] && force_args+=(--netlist "$work/netlist.v")
python3 tests/bist_fault/misr_force.py "${force_args[@]}" > "$work/misr_force.log" 2>&1
force_status=$?
sed 's/^/bist_fault: /' "$work/misr_force.log"
[ "$force_status" -eq 0 ] || abort "the signature register forces were not written"

# Write the stuck cell that the faulty model copies carry
# Every instance compiles it, and only the one named by +fault_instance arms it. A netlist
# escapes its flattened names, so the name is compared without backslashes and spaces.
cat > "$work/models/stuck_cell.v" <<'EOF'
string                   fault_instance;
string                   fault_scope;
string                   fault_path = "";
reg   [P_ADDR_WIDTH-1:0] fault_word = 0;
reg   [P_DATA_WIDTH-1:0] fault_mask = 0;
reg   [P_DATA_WIDTH-1:0] fault_stuck = 0;
integer                  fault_bit;
integer                  fault_value;
initial begin
  fault_scope = $sformatf("%m");
  for (int i = 0; i < fault_scope.len(); i++) begin
    if (fault_scope[i] != "\\" && fault_scope[i] != " ") fault_path = {fault_path, fault_scope.substr(i, i)};
  end
  if ($value$plusargs("fault_instance=%s", fault_instance) && fault_instance == fault_path) begin
    if (!$value$plusargs("fault_word=%d", fault_word) || !$value$plusargs("fault_bit=%d", fault_bit)
        || !$value$plusargs("fault_value=%d", fault_value)) begin
      $fatal(1, "bist_fault model: %s has no fault_word, fault_bit or fault_value", fault_path);
    end
    fault_mask[fault_bit] = 1'b1;
    fault_stuck = fault_value ? fault_mask : 0;
    $display("bist_fault model: %s word %0d bit %0d stuck at %0d", fault_path, fault_word, fault_bit, fault_value);
  end
end
function [P_DATA_WIDTH-1:0] fault_read(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
  fault_read = (address == fault_word) ? ((word & ~fault_mask) | fault_stuck) : word;
endfunction
EOF

# Copy the kit's core models with the stuck cell on the read path
sed -e "/^reg \[P_DATA_WIDTH-1:0\] *dr_r;/r $work/models/stuck_cell.v" \
    -e "s/dr_r<=memory\[ADDR_MUX\];/dr_r<=fault_read(ADDR_MUX, memory[ADDR_MUX]);/" \
    "$core_1p" > "$work/models/core_1p_fault.v"
sed -e "/^reg \[P_DATA_WIDTH-1:0\] *dr_b_r;/r $work/models/stuck_cell.v" \
    -e "s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=fault_read(B_ADDR_MUX, mem_arr[B_ADDR_MUX]);/" \
    "$core_2p" > "$work/models/core_2p_fault.v"
for copy in core_1p_fault core_2p_fault; do
  if [ "$(grep -c 'fault_read(' "$work/models/$copy.v")" -ne 2 ]; then
    abort "$copy.v: the declaration or read line of the kit model was not found, no fault made"
  fi
done
echo "bist_fault: stuck-cell copies of the kit's 1P and 2P core models in $work/models"

# Simulate one case and judge its log
# Arguments: name, 1P core model, 2P core model, then plusargs
run_case() {
  local name=$1
  local model_1p=$2
  local model_2p=$3
  shift 3
  local log=$work/cases/$name.log
  local verdict=PASS
  local reason=""
  local status

  timeout "$case_timeout" tools/simulate.sh --top bist_fault_tb --gates \
    "${library_args[@]}" --lib "$model_1p" --lib "$model_2p" \
    "${sources[@]}" "$work/misr_force.sv" "$bench" "${id_args[@]}" "$@" > "$log" 2>&1
  status=$?

  if [ "$status" -eq 124 ]; then
    verdict=FAIL
    reason="timed out after $case_timeout s"
  elif grep -q "^bist_fault_tb: FAIL" "$log"; then
    verdict=FAIL
    reason=$(grep -m 1 "bist_fault_tb: .*\(expected\|watchdog\|forced\|no force\|unknown\)" "$log" | sed 's/^.*bist_fault_tb: //')
  elif ! grep -q "^bist_fault_tb: PASS$" "$log"; then
    verdict=FAIL
    reason="no result line, exit status $status"
  elif [ "$status" -ne 0 ]; then
    verdict=FAIL
    reason="exit status $status"
  fi

  # A memory case stands only if exactly its own model instance was armed
  local instance
  instance=$(printf '%s\n' "$@" | sed -n 's/^+fault_instance=//p')
  if [ -n "$instance" ] && [ "$verdict" = PASS ]; then
    if [ "$(grep -c "^bist_fault model: " "$log")" -ne 1 ] || ! grep -q "^bist_fault model: $instance " "$log"; then
      verdict=FAIL
      reason="the stuck cell was not armed in $instance alone"
    fi
  fi

  local cycles
  local mbist
  cycles=$(sed -n 's/^bist_fault_tb: mbist_done after \([0-9]*\) core cycles.*/\1/p' "$log")
  mbist=$(sed -n 's/^bist_fault_tb: run: MBIST \(0x[0-9a-fA-F]*\).*/\1/p' "$log")
  echo "$verdict $name cycles=${cycles:-none} MBIST=${mbist:-none} ${reason}" > "$work/cases/$name.result"
  echo "bist_fault: $name: $verdict, mbist_done after ${cycles:-?} core cycles, MBIST ${mbist:-not read}${reason:+, $reason}"
}

# Stuck cell of macro k, spread over words, bits and both values
memory_fault_args() {
  local k=$1
  local core=i_SRAM_1P_behavioral_bm_bist
  [ "$k" -eq 7 ] && core=i_SRAM_2P_behavioral_bm_bist
  echo "+fault_instance=bist_fault_tb.dut.u_core.${macros[$k]}.u_macro.$core" \
    "+fault_word=$(( (37 + 53 * k) % 256 ))" "+fault_bit=$(( (5 + 9 * k) % 32 ))" "+fault_value=$(( (k + 1) % 2 ))"
}

# List the cases as name, 1P model, 2P model and plusargs
cases=()
if [ "$mode" = all ]; then
  cases+=("good $core_1p $core_2p +expect=good")
  for k in 0 1 2 3 4 5 6 7; do
    cases+=("memory_${macros[$k]} $work/models/core_1p_fault.v $work/models/core_2p_fault.v +expect=memory +macro=$k $(memory_fault_args $k)")
  done
  for k in 0 1 2 3 4 5 6 7; do
    cases+=("misr_${macros[$k]} $core_1p $core_2p +expect=misr +macro=$k")
  done
else
  # The stuck cell is in u_mem_fp0 and the bench is told to expect u_mem_fp1
  cases+=("mismatch $work/models/core_1p_fault.v $work/models/core_2p_fault.v +expect=memory +macro=3 $(memory_fault_args 2)")
fi

# Run up to four cases at a time
echo "bist_fault: ${#cases[@]} cases, up to $parallel at a time, logs in $work/cases"
for entry in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_case $entry &
done
wait

# Collect the verdicts
passed=0
failed=0
for entry in "${cases[@]}"; do
  name=${entry%% *}
  result=$work/cases/$name.result
  if [ -f "$result" ] && [ "$(cut -d' ' -f1 "$result")" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "$result" ] || echo "bist_fault: $name: FAIL, no verdict written"
  fi
done
elapsed=$(( $(date +%s) - started ))

if [ "$mode" = self-test ]; then
  self_failed=0
  if [ "$failed" -eq 1 ] && grep -q "^FAIL mismatch .*MBIST\[9:0\] is 0x104, expected 0x108" "$work/cases/mismatch.result"; then
    echo "bist_fault: self-test mismatch: PASS, the mismatched case was judged FAIL"
  else
    echo "bist_fault: self-test mismatch: FAIL, the mismatched case was not judged FAIL"
    self_failed=$((self_failed + 1))
  fi

  # Rename engine 3's signature flop and u_mem_meas's macro in a netlist copy, and expect both to be missed
  if [ -n "$netlist" ]; then
    bit=$(echo "$misr_bits" | cut -d, -f4)
    flop="u_core\.u_mbist_ctrl\.g_sp\[3\]\.u_engine\.u_misr\.signature\[$bit\]"
    sed -e "s/\\\\$flop\\\$/\\\\u_core.u_mbist_ctrl.g_sp[3].u_engine.u_misr.renamed[$bit]\$/" \
        -e "s/\\\\u_core\.u_mem_meas\.u_macro /\\\\u_core.u_mem_meas.u_renamed /" \
        "$work/netlist.v" > "$work/netlist_renamed.v"
    python3 tests/bist_fault/misr_force.py --bits "$misr_bits" --values "$misr_values" \
      --macros "$(IFS=,; echo "${macros[*]}")" --netlist "$work/netlist_renamed.v" \
      --out "$work/misr_force_renamed.sv" > "$work/misr_force_renamed.log" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && [ "$(grep -c "^misr_force: not found: " "$work/misr_force_renamed.log")" -eq 2 ] \
        && grep -q "not found: $flop: 0 flops" "$work/misr_force_renamed.log" \
        && grep -q "not found: u_core\.u_mem_meas\.u_macro is missing" "$work/misr_force_renamed.log"; then
      echo "bist_fault: self-test renamed: PASS, both renamed cells were reported missing"
      grep "^misr_force: not found: " "$work/misr_force_renamed.log" | sed "s/^/bist_fault:   /"
    else
      echo "bist_fault: self-test renamed: FAIL, exit $status, see $work/misr_force_renamed.log"
      self_failed=$((self_failed + 1))
    fi
  fi

  if [ "$self_failed" -eq 0 ]; then
    echo "bist_fault: self-test PASS ($elapsed s)"
    exit 0
  fi
  echo "bist_fault: self-test FAIL, $self_failed cases ($elapsed s)"
  exit 1
fi

echo "bist_fault: $passed passed, $failed failed, $elapsed s"
if [ "$failed" -eq 0 ]; then
  echo "bist_fault: PASS"
  exit 0
fi
echo "bist_fault: FAIL"
exit 1
