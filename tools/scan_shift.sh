#!/bin/sh
# Rawson-AEC scan shift simulation through every chain

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/scan_shift.sh NETLIST CHAIN_REPORT"
netlist=${1:?$usage}
report=${2:?$usage}

fail() {
  echo "FAIL scan shift: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"

# Take the chain lengths from the layout's report
# Each line gives the chain, its clock, its length and its first and last
# flip-flops. The chains are 15 on clk and one on pclk.
chains=$(awk 'NF >= 3 { print }' "$report" | wc -l)
core_chains=$(awk '$2 == "clk"' "$report" | wc -l)
apb_chains=$(awk '$2 == "pclk"' "$report" | wc -l)
[ "$chains" -eq 16 ] && [ "$core_chains" -eq 15 ] && [ "$apb_chains" -eq 1 ] \
  || fail "$report lists $core_chains chains on clk and $apb_chains on pclk, not 15 and 1"
lengths=$(awk 'NF >= 3 { printf "+length%d=%d ", $1, $3 }' "$report")
echo "scan shift: chain lengths $lengths"

# Name the kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
folder=${VERIFY_DIR:-$root/build/verify}/scan_shift
mkdir -p "$folder"
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$netlist"
  echo "$root/tb/scan_shift_tb.sv"
} > "$folder/files.f"

# Shift in four states on the cell models without their timing
echo "scan shift: simulating $netlist with Poppy in $folder"
start=$(date +%s)
status=0
# shellcheck disable=SC2086
poppy sim -f "$folder/files.f" --top scan_shift_tb --threads 4 -nospecify $lengths > "$folder/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -v '^\S*: warning\|^poppy: warning' "$folder/sim.log" | sed "s/^/scan shift: /"
if [ "$status" -ne 0 ]; then
  fail "the simulator ended with exit $status after $seconds s, see $folder/sim.log"
fi
grep -q '^PASS scan_shift' "$folder/sim.log" || fail "the bench did not pass, see $folder/sim.log"
echo "PASS scan shift: $seconds s"
