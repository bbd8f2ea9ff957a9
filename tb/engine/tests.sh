#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/tb_engine}
jobs=${2:-3}
wall=${ENGINE_BENCH_WALL_S:-300}
logs=$build/logs
rm -rf "$logs" "$build/vectors"
mkdir -p "$logs"
misses=""

# run NAME UNITS ARGS... passes when the bench exits 0 with BENCH PASS and no
# BENCH FAIL
run() {
  name=$1 units=$2
  shift 2
  log=$logs/$name.log
  start=$(date +%s.%N)
  timeout "$wall" sh tb/engine/run.sh --build "$build" --jobs "$jobs" --units "$units" "$@" > "$log" 2>&1
  status=$?
  took=$(echo "$(date +%s.%N) - $start" | bc)
  figures=$(grep -e '^FIGURE mb_cycles' -e '^FIGURE hold_' -e '^FIGURE rsp_' "$log" | cut -d ' ' -f 2- | tr '\n' ',' | sed 's/,$//;s/,/, /g')
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "engine $name: pass, $took s ($figures)"
  else
    echo "engine $name: FAIL (exit $status) after $took s ($figures), see $log"
    if grep -q '^ERROR: ' "$log"; then
      grep -o '^ERROR: [a-z_]*:' "$log" | sort | uniq -c | sed 's/:$/ failed/;s/^/   /'
    else
      tail -n 3 "$log" | sed 's/^/    /'
    fi
    misses="$misses $name"
  fi
}

# caught NAME UNITS CHECK ARGS... passes when the bench fails on CHECK
caught() {
  name=$1 units=$2 check=$3
  shift 3
  log=$logs/$name.log
  timeout "$wall" sh tb/engine/run.sh --build "$build" --jobs "$jobs" --units "$units" "$@" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q '^BENCH FAIL' "$log" && grep -q "^ERROR: $check: " "$log"; then
    echo "engine $name: caught, $(grep -m 1 "^ERROR: $check: " "$log")"
  else
    echo "engine $name: NOT CAUGHT (exit $status), see $log"
    misses="$misses $name"
  fi
}

for units in 2 4; do
  # Every response beat is accepted when presented back to back from the
  # cycle after the grant
  run rsp_ready_fu$units "$units" --engine 1 --width 8 --height 8 -- +above_latency=0 +serial_reads
  run rsp_ready_e3_fu$units "$units" --engine 3 --width 12 --height 12 --seed 2 -- +above_latency=0 +serial_reads

  # With reads refused, every header whose context is free is taken
  for engine in 1 2 3; do
    run header_hold_e${engine}_fu$units "$units" --engine $engine --width 4 --height $((engine + 13)) -- \
      +read_hold=1000 +above_latency=0 +serial_reads
  done
done

# Steady rate on a fully filtered 96 x 16 picture in wavefront order
for engine in 0 1 2 3; do
  run rate_e${engine}_fu4 4 --engine $engine --width 96 --height 16 --case rate --order wavefront -- \
    +above_latency=0 +serial_reads +mb_cycles_max=20 +timeout=40000
done
for engine in 0 1 2 3; do
  run rate_e${engine}_fu2 2 --engine $engine --width 96 --height 16 --case rate --order wavefront -- \
    +above_latency=0 +serial_reads +mb_cycles_max=32 +timeout=40000
done

# BAD INPUTS
# Each run spoils one expectation or tightens one bound, and must fail on it
caught rsp_ready_spoiled 4 rsp_ready --engine 1 --width 8 --height 8 -- +above_latency=0 +serial_reads +break_expected=rsp_ready
caught wb_data_spoiled 4 wb_data --engine 1 --width 8 --height 8 -- +above_latency=0 +serial_reads +break_expected=wb_data
caught header_hold_short 4 header_hold --engine 1 --width 4 --height 14 -- +read_hold=150 +above_latency=0 +serial_reads
caught rate_tight 4 mb_rate --engine 1 --width 96 --height 16 --case rate --order wavefront -- \
  +above_latency=0 +serial_reads +mb_cycles_max=12 +timeout=40000

# LISTED MISSES
# Runs that fail on the current RTL and stay in the list, each with its
# reason in tb/engine/misses.txt. They are reported but do not fail the
# target; one that passes, or a listed name that never ran, fails it.
listed=$(grep -v -e '^#' -e '^ *$' tb/engine/misses.txt | cut -d ' ' -f 1)
unlisted=""
for name in $misses; do
  if echo "$listed" | grep -qx "$name"; then
    echo "engine $name: listed miss, $(grep "^$name " tb/engine/misses.txt | cut -d ' ' -f 2- | sed 's/^ *//')"
  else
    unlisted="$unlisted $name"
  fi
done
for name in $listed; do
  if ! echo " $misses " | grep -q " $name "; then
    if [ -f "$logs/$name.log" ]; then
      unlisted="$unlisted $name(passes, remove it from the list)"
    else
      unlisted="$unlisted $name(listed but not run)"
    fi
  fi
done

if [ -n "$unlisted" ]; then
  echo "engine bench: FAIL,$unlisted"
  exit 1
fi
echo "engine bench: pass"
