#!/usr/bin/env bash
# Placement stops on each broken input
set -uo pipefail

level=sxm_lane_group
floorplan=build/$level/floorplan/floorplan.odb
work=build/$level/flow_cases
mkdir -p "$work"
failures=0

# Run placement on one broken input and expect its message
expect_stop() {
    local name=$1 db=$2 sdc=$3 message=$4
    echo "flow case $name: expecting '$message'"
    LEVEL=$level FLOORPLAN_DB=$db SDC_FILE=$sdc OUT_DIR=$work/$name PLACE_DENSITY=0.60 \
        $PNR flow/place.tcl > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "FLOW-ERROR: $message" "$work/$name.log"; then
        echo "flow case $name: placement stopped as it must"
    else
        echo "flow case $name: placement did not stop on it (exit $status)"
        failures=$((failures + 1))
    fi
}

# Write a constraint that matches nothing
sdc=constraints/${level}_func.sdc
sed '$a set_false_path -from [get_ports no_such_port]' "$sdc" > "$work/unmatched.sdc"
expect_stop unmatched "$floorplan" "$work/unmatched.sdc" "a constraint matches nothing"

# Leave the stream input without its delay
grep -v 'in_data\[\*\]' "$sdc" > "$work/unconstrained.sdc"
expect_stop unconstrained "$floorplan" "$work/unconstrained.sdc" "the constraints leave paths untimed"

# Put one bank on another, and cut one cell's supply
for damage in macro supply; do
    mkdir -p "$work/$damage"
    LEVEL=$level FLOORPLAN_DB=$floorplan OUT_DIR=$work/$damage DAMAGE=$damage \
        $PNR tests/cases/flow_damage.tcl > "$work/$damage/damage.log" 2>&1
    grep '^Damage' "$work/$damage/damage.log"
done
expect_stop macro "$work/macro/damaged.odb" "$sdc" "macro .* overlaps"
expect_stop supply "$work/supply/damaged.odb" "$sdc" "supply pin .* is unconnected"

# Take the centre M9 VDD strap out of the slice's grid
echo "flow case bump_column: expecting 'no VDD M9 strap under the bump column'"
LEVEL=sxm_slice OUT_DIR=$work/bump_column FLOORPLAN_DB=build/sxm_slice/floorplan/floorplan.odb $PNR tests/cases/bump_column_damage.tcl > "$work/bump_column.log" 2>&1
status=$?
grep '^Damage' "$work/bump_column.log"
if [ $status -ne 0 ] && grep -q "FLOW-ERROR: no VDD M9 strap under the bump column" "$work/bump_column.log"; then
    echo "flow case bump_column: the grid check stopped as it must"
else
    echo "flow case bump_column: the grid check did not stop on it (exit $status)"
    failures=$((failures + 1))
fi

echo "flow cases: $((5 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
