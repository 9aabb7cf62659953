#!/bin/sh
# Rawson-AEC four-state simulation from reset

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/four_state.sh rtl [RTL_FOLDER] | netlist NETLIST [+samples=N] [+interval=N]"
kind=${1:?$usage}
shift

fail() {
  echo "FAIL four-state $kind: $1"
  exit 1
}

# Name the design and its options
# The netlist runs on the kit's cell models without their timing, and starts
# from unknown like the RTL.
case $kind in
  rtl)
    source_folder=$root/rtl
    if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
      source_folder=$1
      shift
    fi
    [ -d "$source_folder" ] || fail "no RTL folder $source_folder"
    design=$(ls "$source_folder"/*.sv)
    options=""
    ;;
  netlist)
    [ $# -gt 0 ] || fail "$usage"
    design=$1
    shift
    [ -f "$design" ] || fail "no netlist $design"
    options="-nospecify"
    ;;
  *)
    fail "$usage"
    ;;
esac

# Name the kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
folder=${VERIFY_DIR:-$root/build/verify}/four_state_$kind
mkdir -p "$folder"
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$design"
  echo "$root/tb/four_state_tb.sv"
} > "$folder/files.f"

# Simulate in four states
echo "four-state $kind: simulating $(echo "$design" | wc -w) design files with Poppy in $folder"
start=$(date +%s)
status=0
# shellcheck disable=SC2086
poppy sim -f "$folder/files.f" --top four_state_tb --threads 4 $options "$@" > "$folder/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -v '^\S*: warning\|^poppy: warning' "$folder/sim.log" | sed "s/^/four-state $kind: /"
if [ "$status" -ne 0 ]; then
  fail "the simulator ended with exit $status after $seconds s, see $folder/sim.log"
fi
grep -q '^PASS four_state' "$folder/sim.log" || fail "the bench did not pass, see $folder/sim.log"
echo "PASS four-state $kind: $seconds s"
