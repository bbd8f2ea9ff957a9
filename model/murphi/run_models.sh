#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
cc=${CC:-cc}

# CASES
# name, model, variant, extra substitutions, expected result, message that the failure must show
cases=(
  "wavefront|wavefront|0||pass|"
  "wavefront_no_row_numbers|wavefront|1||fail|read returns another row's blocks"
  "wavefront_shared_path|wavefront|2||fail|deadlock"
  "wavefront_rule2_broken|wavefront|3||fail|deadlock"
  "wavefront_no_barrier|wavefront|4||fail|slot taken by an older row"
  "wavefront_writes_any_column|wavefront|5||fail|row writes out of column order"
  "scoreboard|scoreboard|0||pass|"
  "scoreboard_one_order|scoreboard|1||fail|stale read"
  "scoreboard_disabled_at_write|scoreboard|2||fail|stale read"
)

three_contexts="s/^  CONTEXTS: 2; /  CONTEXTS: 3; /;s/^  ENGINE_CONTEXTS: 4; /  ENGINE_CONTEXTS: 6; /;s/^  READ_DEPTH: 4; /  READ_DEPTH: 6; /;s/^  PICTURES: 2;/  PICTURES: 1;/"

only=""
while [ $# -gt 0 ]; do
  arg=$1
  shift
  case $arg in
    --only)
      only=${1:-}
      shift
      ;;
    --broken)
      # A known failing variant marked as passing, to see this script fail.
      cases+=("broken_expects_pass|wavefront|1||pass|")
      ;;
    --long)
      cases+=("wavefront3_writes_any_row|wavefront|6|$three_contexts|fail|slot taken before its row wrote the last column")
      limit=${MODEL_TIME_LIMIT:-2400}
      ;;
    *)
      echo "usage: run_models.sh [--broken] [--long] [--only NAME_PREFIX]" >&2
      exit 2
      ;;
  esac
done

# TOOLS
for tool in rumur "$cc" timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models.sh: $tool not found" >&2
    exit 2
  fi
done
mkdir -p "$build" || exit 2

failures=0
printf '%-34s %-8s %-8s %12s %9s  %s\n' case expected result states seconds note

for entry in "${cases[@]}"; do
  IFS='|' read -r name model variant extra expected message <<<"$entry"
  case $name in "$only"*) ;; *) continue ;; esac
  source_file=$here/$model.m
  variant_file=$build/$name.m
  log=$build/$name.log

  # VARIANT SOURCE
  if [ ! -f "$source_file" ]; then
    echo "run_models.sh: $source_file missing" >&2
    exit 2
  fi
  sed -e "s/^  VARIANT: 0;/  VARIANT: $variant;/" ${extra:+-e "$extra"} "$source_file" >"$variant_file"
  if ! grep -q "^  VARIANT: $variant;" "$variant_file"; then
    echo "run_models.sh: $name: cannot set VARIANT in $source_file" >&2
    exit 2
  fi

  # GENERATE AND COMPILE
  if ! rumur --threads "$threads" --deadlock-detection stuck --quiet \
         --output "$build/$name.c" "$variant_file" >"$build/$name.rumur.log" 2>&1; then
    echo "run_models.sh: $name: rumur failed, see $build/$name.rumur.log" >&2
    exit 2
  fi
  if ! "$cc" -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
         >"$build/$name.cc.log" 2>&1; then
    echo "run_models.sh: $name: compile failed, see $build/$name.cc.log" >&2
    exit 2
  fi

  # CHECK
  start=$(date +%s.%N)
  timeout "$limit" "$build/$name" >"$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired in .*/\1/p' "$log" | tail -1)

  if [ "$status" -eq 124 ]; then
    result=timeout
  elif [ -z "$states" ]; then
    result=unparsed
  elif [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log"; then
    result=pass
  elif [ "$status" -ne 0 ] && grep -q 'error(s) found\.' "$log"; then
    result=fail
  else
    result=unparsed
  fi

  note=""
  ok=no
  if [ "$result" = "$expected" ]; then
    ok=yes
    if [ "$result" = fail ] && ! grep -qF "$message" "$log"; then
      ok=no
      note="failed for another reason than: $message"
    fi
  fi
  if [ "$result" = fail ]; then
    [ -n "$note" ] || note=$(grep -m1 -E 'Assertion failed|deadlock|liveness property|Invariant' "$log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /Assertion failed: /')
  fi
  [ "$ok" = yes ] || failures=$((failures + 1))
  printf '%-34s %-8s %-8s %12s %9s  %s%s\n' "$name" "$expected" "$result" "${states:--}" "$seconds" \
    "$([ "$ok" = yes ] || echo 'MISS ')" "$note"
done

if [ "$failures" -ne 0 ]; then
  echo "$failures case(s) missed their expected result"
  exit 1
fi
echo "every case gave its expected result"
