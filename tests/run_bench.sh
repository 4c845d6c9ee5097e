#!/usr/bin/env bash
# Scone-KDT testbench runner

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb/obj}
threads=${BENCH_THREADS:-4}

# BENCH_RTL=DIR builds the bench around another copy of the RTL, such as a
# hand-made mutant
rtl=${BENCH_RTL:-rtl}

# BENCH_TB=DIR takes the testbench from another copy, such as a patched one
tb=${BENCH_TB:-tb}

# RANDOM_START=N starts every flop, memory and variable from random values
# (seed N) instead of zeros
build_options=()
run_options=()
if [ -n "${RANDOM_START:-}" ]; then
  build=${build}_random
  build_options=(--x-initial unique --x-assign unique)
  run_options=(+verilator+rand+reset+2 "+verilator+seed+$RANDOM_START")
fi

# BENCH_PERIOD_NS=N runs every run at another clock period than the one it lists
period_override=${BENCH_PERIOD_NS:-}

# The runs listed for sign-off in the design file (BENCH_DESIGN, default design.json), one to a
# line with its clock period. A run that names no period runs at 0.8 ns.
design=${BENCH_DESIGN:-design.json}
runs=()
while IFS= read -r run; do
  [ -n "$run" ] && runs+=("$run")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench run listed in $design"
  echo "0 passed, 1 failed"
  exit 1
fi

# The run's plusargs without its period, and the period it runs at
run_args() {
  local word words=()
  for word in $1; do
    case "$word" in
      +period_ns=*) ;;
      *) words+=("$word") ;;
    esac
  done
  echo "${words[*]}"
}
run_period() {
  local word period=0.8
  for word in $1; do
    case "$word" in
      +period_ns=*) period=${word#+period_ns=} ;;
    esac
  done
  echo "${period_override:-$period}"
}

# Runs that break the station strap rule at the ports. Each must stop on
# its own half of the testbench's strap check and on nothing else.
strap_runs=(
  "+test=ring +seed=7 +strap_fault=open"
  "+test=ring +seed=7 +strap_fault=early"
  "+test=ring +seed=7 +strap_fault=late"
)

# Pick runs by test name, or "strap" for the strap runs
if [ $# -gt 0 ]; then
  picked=()
  picked_strap=()
  for name in "$@"; do
    [ "$name" = strap ] && picked_strap=("${strap_runs[@]}")
    for run in "${runs[@]}"; do
      case "$run" in
        "+test=$name "*) picked+=("$run") ;;
      esac
    done
  done
  runs=("${picked[@]}")
  strap_runs=("${picked_strap[@]}")
fi
if [ $((${#runs[@]} + ${#strap_runs[@]})) -eq 0 ]; then
  echo "no run matches: $*"
  exit 1
fi

# Build
sources=("$rtl/scone_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/scone_pkg.sv" ] || sources+=("$file")
done
sources+=("$tb"/models/*.v "$tb/scone_kdt_ref.sv" "$tb/scone_kdt_pins.sv" "$tb/scone_kdt_bench.sv" "$tb/scone_kdt_tb.sv")

echo "building testbench in $build"
mkdir -p "$build"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module scone_kdt_tb "${build_options[@]}" \
    -j "$threads" --Mdir "$build" -o scone_kdt_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "build failed"
  echo "0 passed, $((${#runs[@]} + ${#strap_runs[@]})) failed"
  exit 1
fi
echo "built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for listed in "${runs[@]}"; do
  run=$(run_args "$listed")
  period_ns=$(run_period "$listed")
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/scone_kdt_tb" "${run_options[@]}" $run "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $run_start" | bc)")
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (${seconds} s, exit $status)"
    grep -m 3 -e "MISMATCH" -e "%Error" "$log" | sed 's/^/    /'
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done

# Strap runs pass when the strap check stops them
for run in "${strap_runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/scone_kdt_tb" "${run_options[@]}" $run "+period_ns=${period_override:-0.8}" > "$log" 2>&1
  status=$?
  case "${run##*=}" in
    open) expected="ring_station changed to [0-9]* with ring_rst_n 1," ;;
    early) expected="ring_station changed to [0-9]* with ring_rst_n 0," ;;
    late) expected="ring_rst_n released [0-9.]* ns after ring_station changed" ;;
    *) expected="no strap message known for ${run##*=}" ;;
  esac
  errors=$(grep -c "%Error: .*: Assertion failed" "$log")
  if [ $status -ne 0 ] && [ "$errors" -eq 1 ] && grep -q "Assertion failed.*$expected" "$log" &&
     ! grep -q -e "BENCH PASS" -e "MISMATCH" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name (strap check fired)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, the strap check did not stop the run)"
  fi
  grep -m 1 "Assertion failed" "$log" | sed 's/^/    /'
done

echo "all runs took $(printf '%.1f' "$(echo "$(date +%s.%N) - $total_start" | bc)") s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
