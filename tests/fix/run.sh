#!/bin/sh
# Patch and abstract checks of the functional ECO on small cases

cd "$(dirname "$0")/../.." || exit 2
cases=tests/cases/fix
work=${FIX_TEST_WORK:-build/fix/test}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
passed=0
failed=0
mkdir -p "$work"

# count one result
record() {
    if [ "$2" -eq 0 ]; then
        echo "fix test: PASS $1"
        passed=$((passed + 1))
    else
        echo "fix test: FAIL $1"
        failed=$((failed + 1))
    fi
}

# run the patch on two netlists and expect an exit code
patch_case() {
    label=$1
    new=$2
    wanted=$3
    echo "fix test: patch $label"
    python3 eco/cone_patch.py --old $cases/released.v --new "$new" --lib "$lib" --constant scan_en=0 \
        -o "$work/$label.tcl" --report "$work/$label.txt"
    result=$?
    [ $result -eq "$wanted" ]
    record "patch $label, exit $result, expected $wanted" $?
}

# compare two abstracts and expect an exit code
abstract_case() {
    label=$1
    wanted=$2
    echo "fix test: abstract $label"
    python3 eco/same_abstract.py $cases/released.lef $cases/$label.lef -o "$work/$label.check"
    result=$?
    [ $result -eq "$wanted" ]
    record "abstract $label, exit $result, expected $wanted" $?
}

# The fixed case changes the first register's data, drops one register and
# adds one behind a buffer, which the patch leaves out.
patch_case fixed $cases/fixed.v 0
grep -q '^  {register {u_top.first\$_DFF_PN0_} ' "$work/fixed.tcl"
record "patch fixed: the first register's data is a root" $?
grep -q '^  {{u_top.fresh\$_DFF_PN0_} ' "$work/fixed.tcl" && grep -q '^  {u_top.old\$_DFF_PN0_}$' "$work/fixed.tcl"
record "patch fixed: one register added, one removed" $?
[ "$(grep -c 'sg13g2_' "$work/fixed.tcl")" -eq 3 ] && ! grep -q 'sg13g2_buf' "$work/fixed.tcl"
record "patch fixed: two logic cells and the new register, no buffer" $?
! grep -q 'second' "$work/fixed.tcl" || grep -q '{pin} {u_top.second\$_DFF_PN0_} {Q}' "$work/fixed.tcl"
record "patch fixed: the unchanged register is only read" $?

# nothing to patch, and a reset value that the patch can't keep
patch_case same $cases/released.v 1
patch_case reset_one $cases/reset_one.v 2

# pins and outline must stay, obstructions may change
abstract_case released 0
abstract_case moved_pin 1
abstract_case taller 1
abstract_case other_obstruction 0

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
