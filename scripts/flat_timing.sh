#!/usr/bin/env bash
set -u -o pipefail

# With --expect-failure, the run passes only if the check fails and its log says WORDS.
expected=""
if [ "${1:-}" = --expect-failure ]; then
  if [ $# -lt 4 ] || [ -z "$2" ]; then
    echo "usage: $0 [--expect-failure WORDS] OUT_DIR CORNER..." >&2
    exit 2
  fi
  expected=$2
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: $0 [--expect-failure WORDS] OUT_DIR CORNER..." >&2
  exit 2
fi
out=$1
shift
script=$(cd "$(dirname "$0")" && pwd)/flat_timing.tcl
threads=${FLAT_THREADS:-2}
time_limit=${FLAT_TIME_LIMIT:-1800}

# ONE SESSION A CORNER
mkdir -p "$out"
rm -f "$out/summary.csv" "$out/summary.rpt"
declare -A pids
for corner in "$@"; do
  rm -f "$out/$corner.log" "$out/$corner.rc" "$out/$corner.time"
  (
    SECONDS=0
    FLAT_CORNER=$corner FLAT_OUT=$out/$corner timeout "$time_limit" \
      sta -no_init -no_splash -threads "$threads" -exit "$script" > "$out/$corner.log" 2>&1
    echo $? > "$out/$corner.rc"
    echo $SECONDS > "$out/$corner.time"
  ) &
  pids[$corner]=$!
done

# RESULTS
# A corner passes only with exit status 0 and the pass line at the end of its log, so a crash or a
# time-out inside sta fails too.
status=0
header=0
logs=()
for corner in "$@"; do
  wait "${pids[$corner]}"
  logs+=("$out/$corner.log")
  rc=$(cat "$out/$corner.rc" 2>/dev/null || echo 1)
  seconds=$(cat "$out/$corner.time" 2>/dev/null || echo "?")
  if [ "$rc" = 0 ] && tail -n 1 "$out/$corner.log" | grep -q '^flat timing: PASS'; then
    echo "PASS  flat timing, $corner corner ($seconds s)"
  else
    status=1
    echo "FAIL  flat timing, $corner corner (exit $rc, $seconds s, log $out/$corner.log)"
    grep '^flat timing: FAIL' "$out/$corner.log" | head -n 25 | sed 's/^/        /'
  fi
  if [ -s "$out/$corner/summary.rpt" ]; then
    { cat "$out/$corner/summary.rpt"; echo; } >> "$out/summary.rpt"
  fi
  if [ -s "$out/$corner/summary.csv" ]; then
    if [ "$header" = 0 ]; then
      head -n 1 "$out/$corner/summary.csv" > "$out/summary.csv"
      header=1
    fi
    tail -n +2 "$out/$corner/summary.csv" >> "$out/summary.csv"
  else
    status=1
    echo "FAIL  flat timing, $corner corner wrote no summary"
  fi
done

if [ -n "$expected" ]; then
  if [ "$status" != 0 ] && grep -qF -- "$expected" "${logs[@]}"; then
    echo "PASS  the check failed on the bad input, saying '$expected'"
    exit 0
  fi
  echo "FAIL  expected the check to fail, saying '$expected'"
  exit 1
fi
exit $status
