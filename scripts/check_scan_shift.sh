#!/usr/bin/env bash
# usage: check_scan_shift.sh --netlist FILE --chains FILE --work DIR [--break CHAIN]
set -euo pipefail

netlist=""
chains=""
work=""
broken=""
while (($#)); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --break) broken=$2; shift 2 ;;
    *) echo "FAIL scan shift: unknown option $1"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[[ -n $netlist && -n $chains && -n $work ]] || fail "netlist, chains and work folder are all needed"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $chains ]] || fail "no chain list $chains"
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# cell models from the kit's Liberty, read where it lies
libraries=$(ls $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib* 2> /dev/null) || fail "no Liberty in $kit"
{
  for library in $libraries; do
    echo "read_liberty -ignore_miss_func $library"
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
yosys -q -l "$work/cells.log" "$work/cells.ys" || fail "yosys could not model the cells"

# The mutation cuts the chain at its middle flop, whose scan input is tied low.
design=$netlist
if [[ -n $broken ]]; then
  victim=$(awk -v chain="$broken" '$1 == chain && $2 == "flop" { names[++count] = $3 } END { print names[int((count + 1) / 2)] }' "$chains")
  [[ -n $victim ]] || fail "chain $broken is not in $chains"
  victim=${victim//\\/}
  design=$work/broken.v
  VICTIM="\\$victim " perl -0pe 's/(\Q$ENV{VICTIM}\E\s*\((?:[^;]*?))\.SI\([^)]*\)/$1.SI(1\x27b0)/s or die "no instance $ENV{VICTIM}\n"' \
    "$netlist" > "$design" || fail "could not break chain $broken"
  echo "scan shift: chain $broken cut at $victim"
fi

lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $4 }' "$chains")
[[ $(wc -w <<< "$lengths") -eq 16 ]] || fail "$chains does not list 16 chains"

iverilog -g2012 -o "$work/shift.vvp" -s check_scan_shift_tb \
  "$here/check_scan_shift_tb.sv" "$here/check_scan_shift_icg.v" "$work/cells.v" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/fakeram7_256x256.sv" "$design" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "the netlist did not compile"; }
timeout 3600 vvp -n "$work/shift.vvp" $lengths | tee "$work/shift.log" || fail "the simulation stopped"
grep -q "^PASS scan shift" "$work/shift.log" || exit 1
