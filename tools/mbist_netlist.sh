#!/bin/sh
# Rawson-AEC memory BIST through the TAP on a netlist

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/mbist_netlist.sh NETLIST [+PLUSARG ...]"
netlist=${1:?$usage}
shift

fail() {
  echo "FAIL mbist netlist: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$root/tests/cases/static/expected.hex" ] || fail "no static case in $root/tests/cases, run make cases"
command -v poppy > /dev/null || fail "Poppy (poppy) is not on PATH"

# Name the kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
folder=${VERIFY_DIR:-$root/build/verify}/${MBIST_FOLDER:-mbist_netlist}
mkdir -p "$folder"
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$netlist"
  echo "+incdir+$root/tb/unit"
  echo "$root/tb/mbist_netlist_tb.sv"
} > "$folder/files.f"
for file in $(grep -v '^+' "$folder/files.f" | sed 's/^-v //'); do
  [ -f "$file" ] || fail "no file $file"
done

# Simulate in four states on the cell models without their timing
# The bench's own watchdog ends a hung run at 5 ms of simulated time, and the
# wall-clock limit stops a simulator that stalls. The log streams as it runs.
echo "mbist netlist: simulating $netlist with Poppy in $folder"
start=$(date +%s)
rm -f "$folder/exit"
{
  status=0
  timeout "${MBIST_TIMEOUT:-1800}" poppy sim -f "$folder/files.f" --top mbist_netlist_tb --threads 4 -nospecify \
    "+case_dir=$root/tests/cases" "$@" 2>&1 || status=$?
  echo "$status" > "$folder/exit"
} | tee "$folder/sim.log" | grep --line-buffered -v '^\S*: warning\|^poppy: warning' | sed -u "s/^/mbist netlist: /"
seconds=$(($(date +%s) - start))
[ -f "$folder/exit" ] || fail "the simulator gave no exit status after $seconds s, see $folder/sim.log"
status=$(cat "$folder/exit")
[ "$status" -ne 124 ] || fail "the simulator did not end within ${MBIST_TIMEOUT:-1800} s, see $folder/sim.log"
verdict=$(grep '^FAIL mbist_netlist' "$folder/sim.log" || true)
[ -z "$verdict" ] || fail "the bench failed after $seconds s (${verdict#FAIL mbist_netlist: }), see $folder/sim.log"
[ "$status" -eq 0 ] || fail "the simulator ended with exit $status after $seconds s, see $folder/sim.log"
grep -q '^PASS mbist_netlist' "$folder/sim.log" || fail "the bench did not pass, see $folder/sim.log"
echo "PASS mbist netlist: $seconds s"
