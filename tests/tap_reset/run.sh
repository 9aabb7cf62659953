#!/bin/sh
# Rawson-AEC TAP reset in the filter pass

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tap_reset
build=${BUILD_DIR:-$root/build/tap_reset}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=${JOBS:-3}
samples=450

fail() {
  echo "FAIL tap reset: $*"
  exit 1
}

# Choose the RTL
case ${1:-} in
  "")
    label=rtl
    rtl=$root/rtl
    ;;
  --fault)
    label=fault
    rtl=$build/fault/rtl
    echo "== tap reset: applying bist_clock_gate.patch to a copy of rtl/"
    rm -rf "$build/fault"
    mkdir -p "$rtl"
    cp "$root"/rtl/*.sv "$rtl/" || fail "cannot copy rtl/"
    patch -d "$build/fault" -p1 --fuzz=0 --no-backup-if-mismatch < "$here/bist_clock_gate.patch" \
      || fail "the fault patch does not apply"
    ;;
  *)
    echo "usage: $0 [--fault]"
    exit 2
    ;;
esac
out=$build/$label
log=$out/run.log
mkdir -p "$out"
rm -f "$log"

# Check the tools and files
command -v verilator > /dev/null || fail "verilator not found"
for file in "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$root/tb/rawson_aec_tb.sv" \
    "$here/tap_reset_run.sv" "$root/tests/cases/workload/expected.hex"; do
  [ -f "$file" ] || fail "missing $file"
done

# Build the testbench with the run bound into it
start=$(date +%s)
echo "== tap reset: building the bench on $label ($out/build.log)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1" --top-module rawson_aec_tb \
  --Mdir "$out/obj" -o bench \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$rtl"/*.sv "$root/tb/rawson_aec_tb.sv" "$here/tap_reset_run.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "$label: bench build failed"; }
built=$(date +%s)
echo "== tap reset: built in $((built - start)) s"

# Run BIST, then the workload with trst_n pulsed in the filter pass of block 2
echo "== tap reset: running +test=mbist +case=workload +samples=$samples ($log)"
cd "$root" || fail "cannot enter $root"
"$out/obj/bench" +test=mbist +case=workload +samples=$samples > "$log" 2>&1
status=$?
grep '^bench\|^ERROR\|%Error' "$log" | head -40
grep '^BENCH\|^TAP RESET' "$log"
finished=$(date +%s)
echo "== tap reset: ran in $((finished - built)) s"

# Skip the simulator's own report lines, which begin with a dash
verdict=$(grep -v '^- ' "$log" | tail -2 | tr '\n' ' ')

# Judge the run on rtl/
if [ "$label" = rtl ]; then
  [ $status -eq 0 ] || fail "rtl: the simulation exited with $status"
  grep -q '^ERROR\|%Error\|BENCH FAIL' "$log" && fail "rtl: errors in $log"
  [ "$verdict" = "BENCH PASS TAP RESET PASS " ] || fail "rtl: last lines '$verdict', expected BENCH PASS and TAP RESET PASS"
  echo "PASS tap reset: rtl, $samples samples after BIST with trst_n in the filter pass of block 2"
  exit 0
fi

# Judge the fault run, which must fail on the stale start
grep -q '^BENCH FAIL' "$log" || fail "fault: the run did not fail, see $log"
grep -q '^TAP RESET FAIL' "$log" || fail "fault: no TAP RESET FAIL line, see $log"
grep -q '^ERROR .*tap reset: .*\(a BIST run after the pulse\|with BIST set\)' "$log" \
  || fail "fault: the run failed without a BIST run after the pulse, see $log"
echo "PASS tap reset fault: the run failed on a BIST run started after trst_n in the filter pass"
