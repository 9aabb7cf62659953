#!/bin/sh
# Rawson-AEC unit benches of the control and test units

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$root/rtl
mkdir -p "$build"

# Name the kit models
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  -v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# List the design files of each bench
sources() {
  case $1 in
    tb_wrappers) echo aec_sram_512x64 aec_sram_256x32 aec_clock_gate aec_sync aec_reset_sync ;;
    tb_apb)      echo aec_sync aec_reset_sync aec_apb aec_regs ;;
    tb_tap)      echo aec_sync aec_tap ;;
    tb_mbist)    echo aec_sync aec_reset_sync aec_tap aec_mbist aec_sram_512x64 aec_sram_256x32 ;;
  esac
}

benches=${*:-"tb_wrappers tb_apb tb_tap tb_mbist"}
failed=""
for bench in $benches; do
  files=""
  for module in $(sources "$bench"); do
    files="$files $rtl/$module.sv"
  done

  # Build and run one bench
  echo "== $bench: building"
  if ! verilator --binary --timing --assert -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-EOFNEWLINE -I"$root/tb/unit" -Mdir "$build/$bench" \
      $models $files "$root/tb/unit/$bench.sv" --top-module "$bench" > "$build/$bench.log" 2>&1; then
    tail -20 "$build/$bench.log"
    failed="$failed $bench"
    continue
  fi
  echo "== $bench: running"
  if ! "$build/$bench/V$bench" | tee "$build/$bench.out" | grep -v '^- '; then
    failed="$failed $bench"
  fi
  grep -q "^PASS $bench" "$build/$bench.out" || failed="$failed $bench"
done

# Report
if [ -n "$failed" ]; then
  echo "FAIL unit benches:$failed"
  exit 1
fi
echo "PASS unit benches: $benches"
