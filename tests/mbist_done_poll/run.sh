#!/bin/sh
# Rawson-AEC BIST status poll across the end of a run

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mbist_done_poll
build=${BUILD_DIR:-$root/build/mbist_done_poll}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=${JOBS:-2}

fail() {
  echo "FAIL mbist done poll: $*"
  exit 1
}

# Choose the RTL
# --fault applies report_done_early.patch, the run report that sets DONE at
# the end of FINISH, one cycle before it takes the last fail flags.
# --fault-idle applies report_idle_flags.patch, a report that never takes
# them.
case ${1:-} in
  "")
    label=rtl
    rtl=${RTL_DIR:-$root/rtl}
    ;;
  --fault|--fault-idle)
    if [ "$1" = --fault ]; then
      label=fault
      patch_file=report_done_early.patch
    else
      label=fault_idle
      patch_file=report_idle_flags.patch
    fi
    rtl=$build/$label/rtl
    echo "== mbist done poll: applying $patch_file to a copy of rtl/"
    rm -rf "$build/$label"
    mkdir -p "$rtl"
    cp "$root"/rtl/*.sv "$rtl/" || fail "cannot copy rtl/"
    patch -d "$build/$label" -p1 --fuzz=0 --no-backup-if-mismatch < "$here/$patch_file" \
      || fail "the fault patch $patch_file does not apply"
    ;;
  *)
    echo "usage: $0 [--fault | --fault-idle]"
    exit 2
    ;;
esac
out=$build/$label
log=$out/run.log
mkdir -p "$out"
rm -f "$log"

# Check the tools and files
command -v verilator > /dev/null || fail "verilator not found"
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
benches="$here/mbist_done_poll_tb.sv $here/late_cell.sv $here/report_probe.sv"
for file in $models $cells $benches; do
  [ -f "$file" ] || fail "missing $file"
done
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl"

# Build the bench with the late cell and the report probe bound into the design
start=$(date +%s)
echo "== mbist done poll: building the bench on $label ($out/build.log)"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1" --top-module mbist_done_poll_tb \
  --Mdir "$out/obj" -o bench $models -v "$cells" "$rtl"/*.sv $benches > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "$label: bench build failed"; }
built=$(date +%s)
echo "== mbist done poll: built in $((built - start)) s"

# Run the sweep, one BIST run for each sample point
echo "== mbist done poll: running 41 BIST runs ($log)"
cd "$root" || fail "cannot enter $root"
timeout 600 "$out/obj/bench" > "$log" 2>&1
status=$?
grep '^bench\|^ERROR\|^REPORT\|%Error' "$log" | head -60
echo "== mbist done poll: ran in $(( $(date +%s) - built )) s"

# Skip the simulator's own report lines, which begin with a dash
verdict=$(grep -v '^- ' "$log" | tail -1)

# Judge the run on rtl/
if [ "$label" = rtl ]; then
  [ $status -eq 0 ] || fail "rtl: the simulation exited with $status"
  grep -q '^ERROR\|%Error' "$log" && fail "rtl: errors in $log"
  [ "$verdict" = "BENCH PASS" ] || fail "rtl: last line '$verdict', expected BENCH PASS"
  grep -q '^REPORT' "$log" || fail "rtl: no REPORT line in $log"
  echo "PASS mbist done poll: $(grep '^REPORT' "$log" | sed 's/^REPORT //')"
  exit 0
fi

# Judge a fault run
[ "$verdict" = "BENCH FAIL" ] || fail "$label: the run did not fail, see $log"
if [ "$label" = fault ]; then
  # DONE set before the last fail flags: a capture that shows DONE misses fail bit 20
  grep -q '^ERROR .*capture sampled at .*fail bit 20 missing' "$log" \
    || fail "fault: the run failed, but no capture showed DONE with fail bit 20 missing, see $log"
  grep -q '^ERROR .*reached the report .*expected at least' "$log" \
    || fail "fault: the run failed, but not on the report's lead over DONE, see $log"
  echo "PASS mbist done poll fault: captures showed DONE with fail bit 20 missing"
else
  # The last fail flags never reach the report: even the read after DONE misses them
  grep -q '^ERROR .*read after the poll that showed DONE: .*fail bit 20 missing' "$log" \
    || fail "fault_idle: the run failed, but not on the read after DONE, see $log"
  echo "PASS mbist done poll fault: the read after the poll that showed DONE missed fail bit 20"
fi
