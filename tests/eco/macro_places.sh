#!/bin/sh
# Macro place check on small layouts

cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases/eco
passed=0
failed=0

# run the check and expect an exit code
expect() {
    label=$1
    wanted=$2
    echo "macro_places test: $label"
    python3 scripts/check_macro_places.py $cases/frozen.def $cases/$label.def
    result=$?
    if [ $result -eq "$wanted" ]; then
        echo "macro_places test: PASS $label, exit $result"
        passed=$((passed + 1))
    else
        echo "macro_places test: FAIL $label, exit $result, expected $wanted"
        failed=$((failed + 1))
    fi
}

# logic may move and change, macros may not
expect same 0
expect moved 1
expect turned 1
expect missing 1
expect absent 1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
