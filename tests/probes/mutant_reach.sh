#!/bin/sh
# Own probe, no sign-off check: builds the top-level bench with tests/probes/mutant_reach.sv bound into
# the RTL and prints the PROBE lines of every run. RTL=folder takes the RTL from a scratch copy (for a
# hand-edited mutant) instead of rtl/, OUT=folder names the build folder.
#   OUT=build/probe/reach sh tests/probes/mutant_reach.sh [test ...]
set -e
OUT=${OUT:-build/probe/reach}
RTL=${RTL:-rtl}
TESTS=${*:-"workload registers ring_reset first_refresh zero_input keep_floor refresh_timing core_reset"}

FILES=$(python3 -c "import json; print(' '.join(json.load(open('designs/eq_top.json'))['files']))" | sed "s#rtl/#$RTL/#g")
mkdir -p "$OUT"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --Mdir "$OUT/obj" --top-module eq_tb -o bench -j 2 \
  rtl/models/*.sv tests/probes/mutant_reach.sv $FILES tb/eq_tb_pkg.sv tb/eq_tb.sv > "$OUT/build.log" 2>&1

for test in $TESTS; do
  "$OUT/obj/bench" +test=$test +period_ns=1 > "$OUT/$test.log" 2>&1 || true
  echo "== $test: $(grep -E '^BENCH (PASS|FAIL)' "$OUT/$test.log" | tail -1)"
  grep '^PROBE' "$OUT/$test.log" | sed 's/^PROBE eq_tb\.dut\./  /'
done
