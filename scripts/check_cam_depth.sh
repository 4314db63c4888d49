#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1

rtl_dir=rtl
bench=tb/mre_engine_tb.sv
depth=""
work=""
label=""
jobs=4
build_limit=900
run_limit=180
# The case files are written for a depth of 4, so the runs use the bench's own traffic alone.
runs=("+test=resets +reset=core +seed=5")

usage() {
  echo "usage: scripts/check_cam_depth.sh --depth N --work DIR [--rtl DIR] [--bench FILE] [--label NAME]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --depth) [ $# -ge 2 ] || usage; depth=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    --rtl) [ $# -ge 2 ] || usage; rtl_dir=$2; shift 2 ;;
    --bench) [ $# -ge 2 ] || usage; bench=$2; shift 2 ;;
    --label) [ $# -ge 2 ] || usage; label=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$depth" ] && [ -n "$work" ] || usage
label="${label:-$rtl_dir}, depth $depth"

error() {
  echo "ERROR cam_depth $label: $*"
  exit 1
}

case $depth in
  *[!0-9]*) error "depth must be a number" ;;
esac
[ "$depth" -ge 4 ] && [ "$depth" -le 16 ] || error "depth outside 4 to 16"
case $work in
  build/?*) ;;
  *) error "the work folder must lie under build/" ;;
esac

for tool in verilator timeout python3 make; do
  command -v "$tool" > /dev/null || error "$tool not found"
done
for file in "$bench" "$rtl_dir/mre_engine.sv" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv \
    tests/ICGx2_ASAP7_75t_L.sv design.json; do
  [ -f "$file" ] || error "$file not found"
done

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
  error "no clock period in design.json"

rm -rf "$work"
mkdir -p "$work/rtl" || error "cannot create $work"
cp "$rtl_dir"/*.sv "$work/rtl/" || error "cannot copy $rtl_dir"

# depth of the top, in a copy
# The bench may not override the design's parameters, since it also runs on netlists, so the copy
# takes the depth as its default and the bench is told the same depth.
sed -i "s/^  parameter int CAM_DEPTH = [0-9]*\$/  parameter int CAM_DEPTH = $depth/" "$work/rtl/mre_engine.sv"
[ "$(grep -c "^  parameter int CAM_DEPTH = $depth\$" "$work/rtl/mre_engine.sv")" = 1 ] ||
  error "CAM_DEPTH of $rtl_dir/mre_engine.sv not found"
[ "$(diff "$rtl_dir/mre_engine.sv" "$work/rtl/mre_engine.sv" | grep -c '^[<>]')" -le 2 ] ||
  error "the depth edit changed more than one line"

# build
# The testbench becomes a few very large C++ functions that take minutes to compile at -O1, so the
# model is compiled without optimization, and a run still takes seconds.
sources=(tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tests/ICGx2_ASAP7_75t_L.sv)
sources+=($(ls "$work"/rtl/*.sv | LC_ALL=C sort) "$bench")
start=$SECONDS
timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --top-module mre_engine_tb -GCAM_DEPTH="$depth" --Mdir "$work/obj" \
  -o bench -j "$jobs" -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 "${sources[@]}" > "$work/build.log" 2>&1
status=$?
[ $status -ne 124 ] || error "build timed out after $build_limit s, see $work/build.log"
[ $status -eq 0 ] && [ -x "$work/obj/bench" ] || { tail -20 "$work/build.log"; error "build failed, see $work/build.log"; }
echo "cam_depth $label: built in $((SECONDS - start)) s"

# runs
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$work/run.$name.log
  start=$SECONDS
  timeout "$run_limit" "$work/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1
  status=$?
  [ $status -ne 124 ] || error "$name timed out after $run_limit s, see $log"
  grep -q "^test .*, CAM depth $depth\$" "$log" || { tail -20 "$log"; error "$name did not start at depth $depth, see $log"; }
  last=$(grep "^BENCH \(PASS\|FAIL\)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "PASS cam_depth $label: $name ($((SECONDS - start)) s)"
  elif [ -z "$last" ]; then
    tail -20 "$log"
    error "$name ended without a verdict (exit $status), see $log"
  else
    echo "FAIL cam_depth $label: $name, see $log"
    grep "^BENCH FAIL\|%Error\|Assertion failed" "$log" | head -12
    failed=1
  fi
done
exit $failed
