#!/usr/bin/env bash
# Slice testbench at several clk periods
# Usage: tests/bench_periods.sh [-d DEPTH] [-j JOBS] [-o DIR] [-s DIR] PERIOD_NS...
# Runs the twelve runs of the design description at each period, on a copy of rtl, models
# and tb built for the table depth given (64 by default), and prints each run's cycle count.
# -s takes rtl, models and tb from another folder, such as a patched copy.
set -uo pipefail
cd "$(dirname "$0")/.."

depth=64
jobs=4
out=build/bench/periods
sources=.
while getopts "d:j:o:s:" option; do
  case $option in
    d) depth=$OPTARG ;;
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    s) sources=$OPTARG ;;
    *) echo "bench_periods: unknown option"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -eq 0 ]; then
  echo "bench_periods: no period given"
  exit 2
fi
case $depth in
  64|128) ;;
  *) echo "bench_periods: depth must be 64 or 128, not $depth"; exit 2 ;;
esac
for folder in rtl models tb; do
  [ -d "$sources/$folder" ] || { echo "bench_periods: no $folder in $sources"; exit 2; }
done

# Copy the sources and set the depth in the RTL and the model
dir=$out/depth$depth
rm -rf "$dir"
mkdir -p "$dir"
cp -r "$sources/rtl" "$sources/models" "$sources/tb" "$dir"/
sed -i "s/^\( *parameter int PATTERN_DEPTH *= *\)[0-9]*/\1$depth/" "$dir/rtl/sxm_slice.sv"
sed -i "s/^\( *localparam int DEPTH *= *\)[0-9]*;/\1$depth;/" "$dir/tb/sxm_model.sv"
grep -q "PATTERN_DEPTH = $depth" "$dir/rtl/sxm_slice.sv" && grep -q "DEPTH *= $depth;" "$dir/tb/sxm_model.sv" || {
  echo "bench_periods: could not set depth $depth in the copy"; exit 2; }

# Build the bench as sign-off does, with unknowns set to random values
echo "bench_periods: building at depth $depth in $dir"
if ! (cd "$dir" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique -O2 --top-module sxm_slice_tb \
      -Irtl -j "$jobs" --Mdir obj -f tb/sxm_slice_tb.f -o sxm_slice_tb) > "$dir/build.log" 2>&1; then
  tail -20 "$dir/build.log"
  echo "bench_periods: build failed"
  exit 1
fi

# Runs of the design description
runs=$(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$runs" ] || { echo "bench_periods: no runs in design.json"; exit 2; }

# Run every run at every period, a few at a time
for period in "$@"; do
  for run in $runs; do
    echo "$period $run"
  done
done | xargs -P "$jobs" -L 1 sh -c '
  period=$0; run=$1; dir='"$dir"'
  log=$dir/$(echo "$run" | tr -d "+" | tr "=," "_-")_$period.log
  args=$(echo "$run" | tr "," " ")
  (cd "$dir" && timeout 900 obj/sxm_slice_tb $args +period_ns=$period +verilator+seed+1) > "$log" 2>&1
  echo "status $?" >> "$log"
'

# Report each run
failed=0
for period in "$@"; do
  for run in $runs; do
    log=$dir/$(echo "$run" | tr -d "+" | tr "=," "_-")_$period.log
    cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\)$/\1/p' "$log")
    if grep -q '^BENCH PASS' "$log" && grep -q '^status 0$' "$log" && [ -n "$cycles" ]; then
      printf "bench_periods: depth %s clk %s ns %-24s pass %7s cycles\n" "$depth" "$period" "$(echo "$run" | tr "," " ")" "$cycles"
    else
      failed=$((failed + 1))
      printf "bench_periods: depth %s clk %s ns %-24s FAIL %s\n" "$depth" "$period" "$(echo "$run" | tr "," " ")" \
        "$(grep -m1 -e 'FAIL at' -e 'Assertion failed' -e 'watchdog' "$log" | cut -c1-150)"
    fi
  done
done
echo "bench_periods: depth $depth: $failed failed"
[ "$failed" -eq 0 ]
