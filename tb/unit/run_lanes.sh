#!/usr/bin/env bash
# Rawson-AEC lane, delay-line and coefficient-update unit benches
#
# usage: tb/unit/run_lanes.sh [BUILD_FOLDER] [SEEDS]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$(realpath -m "${1:-$root/build/unit}")"
seeds="${2:-3}"
mkdir -p "$build"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
macro=(-DFUNCTIONAL "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
failed=0
passed=0

# Build one bench
build_bench() {
    local name="$1"
    shift
    echo "run_lanes: building $name"
    verilator --binary --timing -j 2 -Wno-fatal --assert -MAKEFLAGS "OPT_FAST=-O1" \
        --Mdir "$build/obj_$name" -o "$name" "$@" > "$build/build_$name.log" 2>&1 \
        || { cat "$build/build_$name.log"; exit 1; }
}

# Run one bench and count its closing line
run_bench() {
    local name="$1"
    shift
    if "$build/obj_$name/$name" "$@" | tee "$build/run.log" | grep -v '^- ' \
        && grep -q '^PASS ' "$build/run.log"; then
        passed=$((passed + 1))
    else
        echo "run_lanes: $name $* failed"
        failed=$((failed + 1))
    fi
}

build_bench lane1 --top-module tb_aec_lane -GLANE=0 -GCHANNELS=1 "${macro[@]}" \
    "$root/rtl/aec_lane.sv" "$root/rtl/aec_delay.sv" "$root/rtl/aec_sram_512x64.sv" "$root/tb/unit/tb_aec_lane.sv"
build_bench lane2 --top-module tb_aec_lane -GLANE=1 -GCHANNELS=2 "${macro[@]}" \
    "$root/rtl/aec_lane.sv" "$root/rtl/aec_delay.sv" "$root/rtl/aec_sram_512x64.sv" "$root/tb/unit/tb_aec_lane.sv"
build_bench delay --top-module tb_aec_delay "${macro[@]}" \
    "$root/rtl/aec_delay.sv" "$root/rtl/aec_sram_512x64.sv" "$root/tb/unit/tb_aec_delay.sv"
build_bench coef --top-module tb_aec_coef "$root/rtl/aec_coef.sv" "$root/tb/unit/tb_aec_coef.sv"

# Run every bench on vectors of each seed
for seed in $(seq 1 "$seeds"); do
    echo "run_lanes: seed $seed"
    python3 "$root/tb/unit/aec_lane_vectors.py" "$build/lane1.vec" --seed "$seed"
    python3 "$root/tb/unit/aec_lane_vectors.py" "$build/lane2.vec" --seed "$seed" --lane 1 --channels 2
    python3 "$root/tb/unit/aec_coef_vectors.py" "$build/coef.vec" --seed "$seed" --trials 60
    run_bench lane1 "+vectors=$build/lane1.vec" "+seed=$seed"
    run_bench lane2 "+vectors=$build/lane2.vec" "+seed=$seed"
    run_bench delay "+vectors=$build/lane1.vec" "+seed=$seed"
    run_bench coef "+vectors=$build/coef.vec" "+seed=$seed"
done

# Stall the UPDATE steps once, so that a write-back meets a read, and expect
# the collision check to fail
echo "run_lanes: UPDATE steps with a stall, which must fail"
if "$build/obj_lane1/lane1" "+vectors=$build/lane1.vec" +stall_update +verilator+error+limit+1000 \
    > "$build/stall.log" 2>&1 || true; grep -q 'read and write-back meet' "$build/stall.log" \
    && ! grep -q '^PASS ' "$build/stall.log"; then
    grep -m 2 'read and write-back meet' "$build/stall.log"
    echo "run_lanes: the collision check failed the stalled run, as it must"
    passed=$((passed + 1))
else
    cat "$build/stall.log"
    echo "run_lanes: the stalled run was not caught"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
