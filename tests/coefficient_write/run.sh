#!/bin/sh
# Rawson-AEC coefficient writes with adaptation off

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/coefficient_write
build=${BUILD_DIR:-$root/build/coefficient_write}
jobs=${JOBS:-2}
case_name=coefficient_write

fail() {
  echo "FAIL coefficient write: $*"
  exit 1
}

# Choose the RTL and the LANES values
case ${1:-} in
  "")
    label=rtl
    rtl=${RTL_DIR:-$root/rtl}
    lanes_list="4 2"
    ;;
  --fault)
    label=fault
    rtl=$build/fault/rtl
    lanes_list=4
    echo "== coefficient write: applying coef_loaded_removed.patch to a copy of rtl/"
    rm -rf "$build/fault"
    mkdir -p "$rtl"
    cp "$root"/rtl/*.sv "$rtl/" || fail "cannot copy rtl/"
    patch -d "$build/fault" -p1 --fuzz=0 --no-backup-if-mismatch < "$here/coef_loaded_removed.patch" \
      || fail "the fault patch does not apply"
    ;;
  *)
    echo "usage: $0 [--fault]"
    exit 2
    ;;
esac
[ -f "$root/tests/cases/$case_name/events.hex" ] || fail "missing tests/cases/$case_name"

# Build the case bench and run the case at each LANES value
start=$(date +%s)
for lanes in $lanes_list; do
  out=$build/$label/lanes$lanes
  log=$out/run.log
  JOBS=$jobs "$root/tests/case_bench/build.sh" "$lanes" "$rtl" "$out" || fail "LANES=$lanes: no bench"
  echo "== coefficient write: running the case $case_name at LANES=$lanes on $label ($log)"
  run_start=$(date +%s)
  cd "$root" || fail "cannot enter $root"
  "$out/obj/bench" +test=case +case="$case_name" > "$log" 2>&1
  status=$?
  grep '^bench.*\(done\|event\)' "$log" | sed 's/^/  /'
  grep '^ERROR' "$log" | head -4 | cut -c 1-200 | sed 's/^/  /'
  echo "== coefficient write: LANES=$lanes ran in $(( $(date +%s) - run_start )) s, $(grep -c '^ERROR' "$log") error lines"

  # Skip the simulator's own report lines, which begin with a dash
  verdict=$(grep -v '^- ' "$log" | tail -1)

  # Judge the run on rtl/
  if [ "$label" = rtl ]; then
    [ $status -eq 0 ] || fail "LANES=$lanes: the simulation exited with $status"
    grep -q '^ERROR\|%Error' "$log" && fail "LANES=$lanes: errors in $log"
    [ "$verdict" = "BENCH PASS" ] || fail "LANES=$lanes: last line '$verdict', expected BENCH PASS"
    continue
  fi

  # Judge the fault run, which must fail on the first block after the first write
  [ "$verdict" = "BENCH FAIL" ] || fail "fault: LANES=$lanes did not fail, see $log"
  first=$(grep -m 1 '^ERROR' "$log")
  case $first in
    *"mismatch at sample 256 "*"channel 0 estimate"*) ;;
    *) fail "fault: the first error is not channel 0 at sample 256, the first output of block 4: $first" ;;
  esac
done

seconds=$(( $(date +%s) - start ))
if [ "$label" = rtl ]; then
  echo "PASS coefficient write: every output of the case $case_name at LANES=$(echo $lanes_list | tr ' ' ',') on $rtl, $seconds s"
else
  echo "PASS coefficient write fault: the run failed on channel 0 in the first block after A2_0 was written, $seconds s"
fi
