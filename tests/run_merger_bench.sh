#!/usr/bin/env bash
# Result merger unit testbench runner

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb_merger_unit/obj}
threads=${BENCH_THREADS:-4}

# BENCH_RTL=DIR builds the bench around another copy of the RTL
rtl=${BENCH_RTL:-rtl}

seeds=(1 2 3)

# Build
sources=("$rtl/scone_clock_gate.sv" "$rtl/scone_merger.sv" tb/models/ICGx1_ASAP7_75t_L.v tb/scone_merger_tb.sv)

echo "building merger unit testbench in $build"
mkdir -p "$build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module scone_merger_tb \
    -j "$threads" --Mdir "$build" -o scone_merger_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#seeds[@]} failed"
  exit 1
fi
echo "built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  run_start=$(date +%s.%N)
  timeout 60 "$build/scone_merger_tb" "+seed=$seed" > "$log" 2>&1
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $run_start" | bc)")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS seed=$seed (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL seed=$seed (${seconds} s, exit $status)"
    grep -m 3 -e "MISMATCH" -e "%Error" "$log" | sed 's/^/    /'
  fi
  grep "^merger unit: worst" "$log" | sed 's/^/    /'
done

echo "all runs took $(printf '%.1f' "$(echo "$(date +%s.%N) - $total_start" | bc)") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
