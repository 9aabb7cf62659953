#!/bin/sh
# Rawson-AEC CTRL.CLEAR held behind phase B, full sweep

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clear_behind_phase_b
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/clear_behind_phase_b}
jobs=${JOBS:-4}

# Offsets 0 to 511 in four parts of 128 at each LANES value
parts="0 127
128 255
256 383
384 511"

fail() {
  echo "FAIL clear behind phase B: $*"
  exit 1
}

# Run one part: LANES, first and last offset
if [ "${1:-}" = "--part" ]; then
  lanes=$2
  first=$3
  last=$4
  label="LANES=$lanes offsets $first to $last"
  log=$build/lanes$lanes/offsets_$first.log
  start=$(date +%s)
  cd "$root" || exit 1
  "$build/lanes$lanes/obj/bench" +test=clear_behind_phase_b +first_offset="$first" +last_offset="$last" 2>&1 \
    | tee "$log" | awk -v label="$label" '/^bench.*round|^ERROR/ && shown++ < 12 { print "  " label ": " $0; fflush() }'
  verdict=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(( $(date +%s) - start ))
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR\|%Error' "$log"; then
    echo "== clear behind phase B: $label passed in $seconds s ($(grep '^bench:.*done' "$log" | sed 's/.*done, //'))"
    exit 0
  fi
  echo "== clear behind phase B: $label FAILED in $seconds s, $(grep -c '^ERROR' "$log") error lines ($log)"
  exit 1
fi

# Build the bench at both LANES values with the clear and landing probes bound
start=$(date +%s)
for lanes in 2 4; do
  JOBS=$jobs "$root/tests/case_bench/build.sh" "$lanes" "$rtl" "$build/lanes$lanes" \
    "$here/clear_probe.sv" "$root/tests/clear_block_end/landing_probe.sv" || fail "LANES=$lanes: no bench"
done

# Run the eight parts, at most JOBS at a time
echo "== clear behind phase B: 512 offsets at LANES=2 and LANES=4 on $rtl, $jobs jobs"
for lanes in 2 4; do
  echo "$parts" | sed "s/^/$lanes /"
done | xargs -P "$jobs" -L 1 "$0" --part
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || fail "some parts failed after $seconds s, see $build/lanes*/offsets_*.log"
echo "PASS clear behind phase B: the clear starts 0 to 511 cycles before a block's last strobe at LANES=2 and 4, $seconds s"
