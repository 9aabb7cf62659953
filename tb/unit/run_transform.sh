#!/usr/bin/env bash
# Rawson-AEC transform engine and basis unit benches
#
# usage: tb/unit/run_transform.sh [BUILD_FOLDER] [extra vector options]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$(realpath -m "${1:-$root/build/unit}")"
shift || true
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$build"

# Generate the vectors from the reference model
echo "run_transform: generating vectors in $build"
python3 "$root/tb/unit/aec_fft_vectors.py" "$build/fft.vec" "$@"
python3 "$root/tb/unit/aec_basis_vectors.py" "$build/basis.vec"

# Build and run each bench
for unit in fft basis; do
    echo "run_transform: building tb_aec_$unit"
    verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal --assert --top-module "tb_aec_$unit" \
        --Mdir "$build/obj_$unit" -o "tb_aec_$unit" "$root/rtl/aec_$unit.sv" "$root/rtl/aec_clock_gate.sv" \
        "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$root/tb/unit/tb_aec_$unit.sv" > "$build/build_$unit.log" 2>&1 \
        || { cat "$build/build_$unit.log"; exit 1; }
    echo "run_transform: running tb_aec_$unit"
    "$build/obj_$unit/tb_aec_$unit" "+vectors=$build/$unit.vec"
done
