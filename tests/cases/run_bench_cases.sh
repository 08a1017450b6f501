#!/bin/sh
# Bad RTL and bad benches against the slice testbench
# Usage: tests/cases/run_bench_cases.sh [PATCH...]   (default: every tests/cases/bench_*.patch)
# BASE_PATCH names patches applied in order to the copy before each case (the ECO's patches
# for the eco_*.patch cases), and CASES_DIR the work folder (build/bench/cases by default).
set -u
cd "$(dirname "$0")/../.."

work=${CASES_DIR:-build/bench/cases}
base=${BASE_PATCH:-}
status=0
if [ $# -eq 0 ]; then
  set -- tests/cases/bench_*.patch
fi

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  run=$(sed -n 's/^Expected: \(test=[^ ]*\) .*/\1/p' "$patch")
  period=$(sed -n 's/^Period: \([0-9.]*\)$/\1/p' "$patch")
  period=${period:-1.176}
  message=$(sed -n 's/^Message: \(.*\)$/\1/p' "$patch")
  dir=$work/$name

  # Copy the sources and damage them
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl models tb "$dir"/
  applied=1
  for base_patch in $base; do
    if ! patch -s -p1 --fuzz=0 -d "$dir" < "$base_patch"; then
      echo "$name: $base_patch does not apply"
      applied=0
    fi
  done
  if [ $applied = 0 ]; then
    status=1
    continue
  fi
  if ! patch -s -p1 -d "$dir" < "$patch"; then
    echo "$name: patch does not apply"
    status=1
    continue
  fi

  # Build and run the test that must catch it
  echo "$name: building"
  if ! (cd "$dir" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -O2 \
        --top-module sxm_slice_tb -Irtl -j 2 --Mdir obj -f tb/sxm_slice_tb.f -o sxm_slice_tb) \
        > "$dir/build.log" 2>&1; then
    echo "$name: build failed, see $dir/build.log"
    status=1
    continue
  fi
  args=$(echo "+$run" | sed 's/,/ +/g')
  (cd "$dir" && timeout 120 obj/sxm_slice_tb $args +period_ns=$period) > "$dir/run.log" 2>&1
  # A failed assertion in the RTL stops the run before the testbench can print its verdict
  if [ -n "$message" ] && ! grep -q "FAIL at .*$message" "$dir/run.log"; then
    echo "$name: NOT caught by $run at $period ns with the message '$message'"
    status=1
  elif grep -q -e '^BENCH FAIL' -e 'Assertion failed' "$dir/run.log"; then
    echo "$name: caught by $run at $period ns: $(grep -m1 -e 'FAIL at' -e 'Assertion failed' "$dir/run.log" | cut -c1-160)"
  else
    echo "$name: NOT caught by $run"
    status=1
  fi
done

exit $status
