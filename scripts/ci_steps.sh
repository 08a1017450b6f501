#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one step, keep its log and count it
step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$(date +%s)
    echo "ci: step $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $(( $(date +%s) - start )) s; last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
    grep -E '^SIGNOFF|^(PASS|FAIL|OPEN) ' "$log" | tail -40 | sed 's/^/    /' || true
}

threads=${THREADS:-4}
jobs=${SIGNOFF_JOBS:-8}

# Sign-off of sources, bench and mutants on both levels
step tools make tools-check
step slice_function signoff run signoff/sxm_slice.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/ci/slice_function
step partition_function signoff run signoff/sxm_lane_group.toml -j $jobs --only lock,design,bench,coverage,mutants --out build/ci/partition_function

# Synthesis of both levels and the partition through global placement
step kit make kit
step partition_synthesis make synth LEVEL=sxm_lane_group THREADS=$threads
step slice_synthesis make synth LEVEL=sxm_slice THREADS=$threads
step partition_place make place LEVEL=sxm_lane_group THREADS=$threads
step partition_floorplan_check make check-floorplan LEVEL=sxm_lane_group THREADS=$threads
step partition_equivalence make equiv LEVEL=sxm_lane_group NETLIST=build/sxm_lane_group/place/place.v THREADS=$threads

# The slice placed on the partition's placed views, at the depth of the RTL
step partition_views make views LEVEL=sxm_lane_group THREADS=$threads
step slice_place make place LEVEL=sxm_slice THREADS=$threads
step slice_floorplan_check make check-floorplan LEVEL=sxm_slice THREADS=$threads
step vt_count make slvt

# Own checks seen to fail on their bad inputs
step flow_bad_cases make check-flow-bad THREADS=$threads
step floorplan_bad_case make check-floorplan-bad THREADS=$threads
step vt_count_bad_case bash -c '! tclsh scripts/count_slvt.tcl tests/cases/slvt_instance.v'

# The slice bench at three clk periods and both depths, and a bench that depends on the ratio
step bench_periods make bench-periods BENCH_JOBS=$threads
step bench_stream_bad_case make bench-cases-stream

# The ECO'd slice: its patched copy, the sign-off of design, bench, coverage and mutants
# of both grades' ECO configurations, and its bad RTL
step eco_src make eco-src
step eco_function signoff run signoff/sxm_slice_eco.toml -j $jobs --only design,bench,coverage,mutants --out build/ci/eco_function
step eco_function_1ghz signoff run signoff/sxm_slice_1ghz_eco.toml -j $jobs --only design,bench,coverage,mutants --out build/ci/eco_function_1ghz
step eco_bad_cases make eco-bench-cases

# Four-state simulation of the RTL, and its bad input
step four_state make four-state
step four_state_bad_case make four-state-bad

# Constraints and taps of every level before routing
step partition_early signoff run signoff/sxm_lane_group.toml -j $jobs --early build/sxm_lane_group/place/place.def --out build/ci/partition_early
step slice_early signoff run signoff/sxm_slice.toml -j $jobs --early build/sxm_slice/place/place.def --out build/ci/slice_early

# The 1 GHz grade: both levels through placement on their own constraints, and its checks before routing
step partition_synthesis_1ghz make synth LEVEL=sxm_lane_group GRADE=1ghz THREADS=$threads
step partition_place_1ghz make place LEVEL=sxm_lane_group GRADE=1ghz THREADS=$threads
step partition_views_1ghz make views GRADE=1ghz THREADS=$threads
step slice_synthesis_1ghz make synth LEVEL=sxm_slice GRADE=1ghz THREADS=$threads
step slice_place_1ghz make place LEVEL=sxm_slice GRADE=1ghz THREADS=$threads
step vt_count_1ghz make slvt GRADE=1ghz
step partition_early_1ghz signoff run signoff/sxm_lane_group_1ghz.toml -j $jobs --early build/sxm_lane_group_1ghz/place/place.def --out build/ci/partition_early_1ghz
step slice_early_1ghz signoff run signoff/sxm_slice_1ghz.toml -j $jobs --early build/sxm_slice_1ghz/place/place.def --out build/ci/slice_early_1ghz

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
