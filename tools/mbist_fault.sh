#!/bin/sh
# Rawson-AEC memory BIST run on a netlist with one SRAM bit tied off

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: tools/mbist_fault.sh NETLIST"
netlist=${1:?$usage}

# Tie bit 37 of the BIST data input of weight SRAM 5 in lane 1
# Lane 1 holds channels 2 and 3, so this is fail bit 13, weight SRAM 1 of
# channel 3. The March test then reads 0 where it wrote 1, while the
# function, which writes through A_DIN, is unchanged.
instance='gen_lane[1].u_lane.gen_weight[5].u_weight.u_macro'
bit=37
fail_bit=13
mask=002000
sram="weight SRAM 1 of channel 3"

fail() {
  echo "FAIL mbist fault: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
folder=${VERIFY_DIR:-$root/build/verify}/mbist_fault
mkdir -p "$folder"
faulty=$folder/rawson_aec_fault.v

# Write the copy with the bit tied to 0
echo "mbist fault: tying A_BIST_DIN[$bit] of $instance to 0 in $faulty"
python3 - "$netlist" "$faulty" "$instance" "$bit" << 'EOF' || fail "cannot tie the bit in $netlist"
import re
import sys

source, target, instance, bit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
found = re.search(r"RM_IHPSG13_1P_512x64_c2_bm_bist\s+\\" + re.escape(instance) + r"\s+\(", text)
if not found:
    sys.exit(f"no instance {instance}")
end = text.index(");", found.end())
pin = text.index(".A_BIST_DIN(", found.end(), end)
opening = text.index("{", pin, end)
closing = text.index("}", opening, end)
entries = text[opening + 1:closing].split(",")
if len(entries) != 64:
    sys.exit(f"A_BIST_DIN of {instance} has {len(entries)} entries, not 64")
position = 63 - bit
entry = entries[position]
entries[position] = entry[:len(entry) - len(entry.lstrip())] + "1'b0 "
print(f"mbist fault: {entry.strip()} replaced by 1'b0")
open(target, "w").write(text[:opening + 1] + ",".join(entries) + text[closing:])
EOF

# Run the BIST run on the copy, which must fail on that SRAM alone
status=0
MBIST_FOLDER=mbist_fault/run "$root/tools/mbist_netlist.sh" "$faulty" > "$folder/run.out" 2>&1 || status=$?
sed "s/^/mbist fault: /" "$folder/run.out"
log=$folder/run/sim.log
[ "$status" -ne 0 ] || fail "the run passed with A_BIST_DIN[$bit] of $instance tied off"
grep -q '^FAIL mbist_netlist' "$log" || fail "the run failed without the bench's verdict, see $log"
grep -q "BIST fail bit $fail_bit set: $sram\$" "$log" || fail "the bench did not name fail bit $fail_bit, $sram"
grep -q "^FAIL mbist_netlist: 1 errors, fail bits $mask\$" "$log" \
  || fail "the bench found more than fail bit $fail_bit alone, see $log"
echo "PASS mbist fault: the run failed on fail bit $fail_bit, $sram, and on no other check"
