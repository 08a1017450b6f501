#!/usr/bin/env bash
# Four-state simulation of the slice RTL
# Usage: scripts/four_state.sh WORK_DIR [PATCH...]
# FOUR_STATE_SIM gives the simulator's command, FOUR_STATE_TESTS the tests to run and
# FOUR_STATE_PLUSARGS further plusargs, such as the grade's clock period.
set -uo pipefail

work=${1:?usage: scripts/four_state.sh WORK_DIR [PATCH...]}
shift
tests=${FOUR_STATE_TESTS:-smoke reset_core}
if [ -z "${FOUR_STATE_SIM:-}" ]; then
    echo "four_state: FAIL: FOUR_STATE_SIM is not set"
    exit 1
fi
root=$(pwd)

# Copy the sources, and damage them if a patch is given
rm -rf "$work"
mkdir -p "$work"
cp -r rtl models tb "$work"/ || exit 1
for patch_file in "$@"; do
    if ! patch -s -p1 -d "$work" < "$patch_file"; then
        echo "four_state: FAIL: $patch_file does not apply"
        exit 1
    fi
    echo "four_state: sources patched with $patch_file"
done

failed=0
for test in $tests; do
    log=$work/$test.log
    start=$(date +%s)
    echo "four_state: running $test from X"
    (cd "$work" && timeout 600 $FOUR_STATE_SIM "$root/scripts/four_state_monitor.sv" +test=$test ${FOUR_STATE_PLUSARGS:-}) > "$log" 2>&1
    status=$?
    grep -E '^four_state:|FAIL' "$log" | head -12
    summary=$(grep -E '^four_state: [0-9]+ clk and [0-9]+ regclk samples after reset, [0-9]+ unknown' "$log" | tail -1)
    read -r core_samples reg_samples unknown < <(echo "$summary" | sed -E 's/^four_state: ([0-9]+) clk and ([0-9]+) regclk samples after reset, ([0-9]+) unknown/\1 \2 \3/')
    if [ "$status" -ne 0 ]; then
        echo "four_state: $test FAILED: the simulator ended with status $status"
        failed=$((failed + 1))
    elif ! grep -q '^BENCH PASS' "$log"; then
        echo "four_state: $test FAILED: the testbench gave no pass"
        failed=$((failed + 1))
    elif [ -z "$summary" ] || [ "$core_samples" -eq 0 ] || [ "$reg_samples" -eq 0 ]; then
        echo "four_state: $test FAILED: the monitor sampled no output after reset"
        failed=$((failed + 1))
    elif [ "$unknown" -ne 0 ]; then
        echo "four_state: $test FAILED: $unknown unknown control outputs after reset"
        failed=$((failed + 1))
    else
        echo "four_state: $test passed in $(( $(date +%s) - start )) s"
    fi
done

total=$(echo $tests | wc -w)
echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
