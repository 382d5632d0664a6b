#!/bin/sh
# Floorplan check on a good and a bad pin plan

cd "$(dirname "$0")/.." || exit 2
status=0

echo "check_floorplan_test: good pin plan"
if ! python3 scripts/check_floorplan.py --only pins tests/cases/floorplan_pins_good.def; then
    echo "check_floorplan_test: FAIL, the good pin plan was refused"
    status=1
fi

echo "check_floorplan_test: lane_in_data[0] on the south edge"
output=$(python3 scripts/check_floorplan.py --only pins tests/cases/floorplan_pin_wrong_edge.def)
result=$?
echo "$output"
if [ $result -eq 0 ]; then
    echo "check_floorplan_test: FAIL, a pin on the wrong edge passed"
    status=1
elif ! echo "$output" | grep -q '^FAIL pin sides .*lane_in_data\[0\] south, not north'; then
    echo "check_floorplan_test: FAIL, the check failed for another reason"
    status=1
fi

[ $status -eq 0 ] && echo "check_floorplan_test: PASS"
exit $status
