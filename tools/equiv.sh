#!/bin/sh
# Rawson-AEC equivalence of the netlists

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/equiv.sh synth|place NETLIST FOLDER | route PLACED_NETLIST ROUTED_NETLIST FOLDER"
step=${1:?$usage}
lanes=${LANES:-2}
rtl_dir=${RTL_DIR:-$root/rtl}

fail() {
  echo "FAIL equivalence $step: $1"
  exit 1
}

# Name the designs
# synth and place prove a netlist against the RTL. route proves the routed
# netlist against the placed one, register by register, since the clock tree
# copies the SRAM clock gates and the proof against the RTL then finds no
# relation between the registers within its budget.
case $step in
  synth | place)
    [ $# -eq 3 ] || fail "$usage"
    golden=""
    netlist=$2
    folder=$3
    ;;
  route)
    [ $# -eq 4 ] || fail "$usage"
    golden=$2
    netlist=$3
    folder=$4
    [ -f "$golden" ] || fail "no netlist $golden"
    ;;
  *)
    fail "$usage"
    ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"

# Name the slow libraries, macros last
platform_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
lib_options=""
liberty=""
for lib in $libs; do
  [ -f "$lib" ] || fail "no library $lib"
  lib_options="$lib_options --lib $lib"
  liberty="$liberty${liberty:+, }'$lib'"
done

# Work in the real folder with the inputs one level below
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, and the build folder is a link.
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
rm -f "$work"/in/* "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/eqcheck.out "$work"/eqcheck.status

if [ "$step" = route ]; then

  # Copy both netlists whole, scan chains included
  echo "equivalence $step: reading $golden and $netlist"
  cp "$golden" "$work/in/golden.v"
  cp "$netlist" "$work/in/net.v"
  template=$root/tools/equiv/layout.yaml
  constants=""

else

  # Write the reference of the RTL
  # The netlist of the layout has the scan chains stitched, so the scan
  # outputs, which the RTL ties to zero, come off both designs, and scan_en is
  # held at 0.
  remove_options=""
  constants=""
  if [ "$step" = place ]; then
    remove_options="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
  fi
  echo "equivalence $step: writing the reference of the RTL in $rtl_dir at LANES=$lanes"
  # shellcheck disable=SC2086
  if ! gatesyn ref --top rawson_aec -G "LANES=$lanes" $lib_options $remove_options --threads 4 \
      --findings "$work/ref.findings" -o "$work/in/ref.v" "$rtl_dir"/*.sv > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    fail "the reference was not written"
  fi
  grep -v '^wire \|^memory \|^module \|^file ' "$work/ref.findings" \
    | sed "s/^/equivalence $step: reference finding: /" || true

  # Copy the netlist, without the scan outputs where it has them
  echo "equivalence $step: reading $netlist"
  if [ "$step" = place ]; then
    perl -0pe 's/,\s*scan_out\)/)/; s/\bscan_out,\s*//; s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/' \
      "$netlist" > "$work/in/net.v"
    grep -q '^ *wire \[15:0\] scan_out;' "$work/in/net.v" || fail "no scan_out port to take off in $netlist"
  else
    cp "$netlist" "$work/in/net.v"
  fi
  template=$root/tools/equiv/rtl.yaml

fi

# Write the job
sed -e "s|@LIBERTY@|$liberty|" -e "s|@CONSTANTS@|$constants|" -e '/^$/d' "$template" > "$work/job.yaml"

# Prove
echo "equivalence $step: proving with eqcheck in $work"
start=$(date +%s)
(cd "$work" && { eqcheck --config job.yaml 2>&1 && echo 0 > eqcheck.status || echo $? > eqcheck.status; } \
  | tee eqcheck.out | grep --line-buffered 'search is at work' | sed "s/^/equivalence $step: /")
status=$(cat "$work/eqcheck.status" 2>/dev/null || echo 5)
seconds=$(($(date +%s) - start))
grep -h 'Verdict\|difference' "$work/eqcheck.out" | sed 's/^.*\[eqcheck\] //' | head -20
if [ "$status" -ne 0 ]; then
  fail "eqcheck ended with exit $status after $seconds s, see $work/eqcheck.out"
fi
echo "PASS equivalence $step: proved in $seconds s"
