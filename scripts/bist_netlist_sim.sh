#!/usr/bin/env bash
# Memory BIST on a gate-level netlist

set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/synth/vtl_chip.v}
work=${BIST_WORK:-build/logic/bist}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
core_2p=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Word and bit of u_mem_dump that the faulty model holds at 0; the March backgrounds set it
fault_word=37
fault_bit=5

for file in "$netlist" "$core_2p" tests/xcheck/xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "bist_netlist_sim: missing $file"
    exit 1
  fi
done
mkdir -p "$work"

# Copy the netlist without bond pads, which have no model
awk '/^[ \t]*bondpad_70x70[ \t]/ {skip = 1} !skip {print} skip && /;/ {skip = 0}' "$netlist" > "$work/netlist.v"

# Make a 2P model copy with one bit stuck at 0 on reads; only u_mem_dump uses the 2P macro
sed "s/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=mem_arr[B_ADDR_MUX] \& ~({32{B_ADDR_MUX == $fault_word}} \& (32'd1 << $fault_bit));/" \
  "$core_2p" > "$work/core_2p_fault.v"
if cmp -s "$core_2p" "$work/core_2p_fault.v"; then
  echo "bist_netlist_sim: the read line of the 2P model was not found, no fault made"
  exit 1
fi

# Simulate the chip pins through reset and one BIST run
simulate() {
  local name=$1
  local model_2p=$2
  tools/simulate.sh --top xcheck_tb --gates \
    --lib "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    --lib "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    --lib "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    --lib "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    --lib "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    --lib "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    --lib "$model_2p" \
    "$work/netlist.v" tests/xcheck/xcheck_tb.sv +bist $scan_arg > "$work/$name.log" 2>&1
  local status=$?
  grep "^xcheck: \(mbist\|reset\)" "$work/$name.log" | sed "s/^/bist_netlist_sim: $name: /"
  return $status
}

# Stitched chains drive scan_out, which the bench then only checks for 0 or 1
scan_arg=""
if grep -q "^[ \t]*sg13g2_sdf" "$work/netlist.v"; then
  scan_arg="+scan"
fi

failed=0
echo "bist_netlist_sim: $netlist with the kit's SRAM models"
# Judge only the BIST pins here; the reset check judges the others
simulate good "$core_2p"
if grep -q "mbist_done at .*, mbist_fail 0" "$work/good.log" && ! grep -q "xcheck: cycle.*mbist_" "$work/good.log"; then
  echo "bist_netlist_sim: good: PASS, mbist_done 1 and mbist_fail 0"
else
  echo "bist_netlist_sim: good: FAIL, see $work/good.log"
  failed=$((failed + 1))
fi

echo "bist_netlist_sim: u_mem_dump word $fault_word bit $fault_bit stuck at 0"
if ! simulate fault "$work/core_2p_fault.v" && grep -q "mbist_done at .*, mbist_fail 1" "$work/fault.log"; then
  echo "bist_netlist_sim: fault: PASS, mbist_fail 1"
else
  echo "bist_netlist_sim: fault: FAIL, the stuck bit was not reported, see $work/fault.log"
  failed=$((failed + 1))
fi

if [ "$failed" -eq 0 ]; then
  echo "bist_netlist_sim: PASS"
else
  echo "bist_netlist_sim: FAIL, $failed of 2 runs"
fi
[ "$failed" -eq 0 ]
