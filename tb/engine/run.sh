#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

units=4
engine=0
width=8
height=8
seed=1
case=random
order=lag
build=build/tb_engine
jobs=3

usage() {
  echo "usage: $0 [--units N] [--engine E] [--width W] [--height H] [--seed S] [--case C] [--order lag|wavefront]" >&2
  echo "       [--build DIR] [--jobs N] [--] [plusargs]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --units) units=$2; shift 2 ;;
    --engine) engine=$2; shift 2 ;;
    --width) width=$2; shift 2 ;;
    --height) height=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --case) case=$2; shift 2 ;;
    --order) order=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --) shift; break ;;
    --*) usage ;;
    *) break ;;
  esac
done

# VECTORS
# One folder per input, made once and shared by both unit counts
vectors=$build/vectors/${case}_${order}_${width}x${height}_s${seed}_e$engine
if [ ! -s "$vectors/args.txt" ]; then
  python3 tb/engine/golden.py --width "$width" --height "$height" --seed "$seed" --case "$case" --order "$order" \
    --engine "$engine" --out "$vectors.new" > /dev/null
  sed -i "s|+vectors=$vectors.new|+vectors=$vectors|" "$vectors.new/args.txt"
  rm -rf "$vectors"
  mv "$vectors.new" "$vectors"
fi

# BUILD
# The engine's own file list, the kit's sequential cells where the RTL
# instantiates them, and the bench. The build is redone when the content of
# any source or the options change.
bench_dir=$build/fu$units
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dbf_engine.json"))["files"]))')
if grep -q '_ASAP7_75t_' $sources; then
  sources="$sources $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
fi
sources="$sources tb/engine/tb_dbf_engine.sv"
options="--binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=
  -DFILTER_UNITS=$units $ENGINE_BENCH_DEFINES"
mkdir -p "$bench_dir"
{ echo "$options"; sha256sum $sources; } > "$bench_dir/sources.new"
if [ ! -x "$bench_dir/Vtb_dbf_engine" ] || ! cmp -s "$bench_dir/sources.new" "$bench_dir/sources.sha256"; then
  rm -f "$bench_dir/sources.sha256"
  # shellcheck disable=SC2086
  verilator $options -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tb_dbf_engine -Mdir "$bench_dir" \
    $sources > "$bench_dir/build.log" 2>&1 \
    || { tail -30 "$bench_dir/build.log"; echo "BENCH FAIL: build of FILTER_UNITS $units, see $bench_dir/build.log"; exit 1; }
fi
mv "$bench_dir/sources.new" "$bench_dir/sources.sha256"

# RUN
# shellcheck disable=SC2046
exec "$bench_dir/Vtb_dbf_engine" +verilator+seed+1 $(cat "$vectors/args.txt") "$@"
