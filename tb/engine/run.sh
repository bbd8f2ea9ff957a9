#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
units=${1:-4}
width=${2:-8}
height=${3:-8}
seed=${4:-1}
shift 4 || true
build=$root/build/e4/bench_fu$units
case=${CASE:-random}
engine=${ENGINE:-0}
vectors=$root/build/e4/vectors_${case}_${width}x${height}_${seed}_e$engine
mkdir -p "$build"
python3 "$root/tb/engine/golden.py" --width "$width" --height "$height" --seed "$seed" --case "$case" --engine "$engine" --out "$vectors"
if [ ! -x "$build/Vtb_dbf_engine" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -DFILTER_UNITS="$units" $EXTRA --top-module tb_dbf_engine -Mdir "$build" \
    -f "$root/tb/engine/engine_rtl.f" "$root/tb/engine/tb_dbf_engine.sv" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
fi
cd "$root"
"$build/Vtb_dbf_engine" +verilator+error+limit+1000 $(cat "$vectors/args.txt") "$@"
