#!/bin/sh
# Reset-domain crossing check on fixtures and on an older design

cd "$(dirname "$0")/../.." || exit 2
here=tests/reset_crossings
work=${RESET_WORK:-build/checks/reset/test}
passed=0
failed=0

# run the check on one design, expect an exit code and optionally a line
expect() {
    label=$1
    wanted=$2
    pattern=$3
    shift 3
    echo "reset_crossings test: $label"
    python3 scripts/reset_crossings.py "$@" > "$work/$label.log" 2>&1
    result=$?
    sed 's/^/    /' "$work/$label.log"
    if [ $result -ne "$wanted" ]; then
        echo "reset_crossings test: FAIL $label, exit $result, expected $wanted"
        failed=$((failed + 1))
    elif [ -n "$pattern" ] && ! grep -Eq "$pattern" "$work/$label.log"; then
        echo "reset_crossings test: FAIL $label, exit $result but no line matches '$pattern'"
        failed=$((failed + 1))
    else
        echo "reset_crossings test: PASS $label, exit $result"
        passed=$((passed + 1))
    fi
}

rm -rf "$work"
mkdir -p "$work/head" || exit 2

expect bad 1 '^VIOLATION u_ready_sync\.data_out -> apb_p(ready|slverr) ' \
    --design $here/bad.json --work "$work/bad"

expect good 0 '^reset_crossings: PASS$' \
    --design $here/good.json --work "$work/good"

# The design of commit 647f666 had the hazard in its APB interface, whose
# synchronizers rst_core_n reset asynchronously.
if git archive 647f666 rtl design.json | tar -x -C "$work/head"; then
    expect head 1 '^VIOLATION .* -> u_apb_interface\.apb_p(ready|slverr) ' \
        --design "$work/head/design.json" --work "$work/head_check"
else
    echo "reset_crossings test: FAIL head, the RTL of 647f666 could not be extracted"
    failed=$((failed + 1))
fi

expect untraced 2 'clock comes from register divided_clk' \
    --design $here/untraced.json --work "$work/untraced"

# make the good fixture's clock gate read the core-reset flag
sed 's/\.GATE (answer)/.GATE (answer \& core_seen)/' $here/good.sv > "$work/gate.sv"
sed 's/"good\.sv"/"gate.sv"/' $here/good.json > "$work/gate.json"
expect gate_enable 1 '^VIOLATION core_seen -> apb_prdata ' \
    --design "$work/gate.json" --work "$work/gate"

# rename sync_2ff, so that its first stage is judged like any register
sed 's/\bsync_2ff\b/sync_two/g' $here/good.sv > "$work/unmarked.sv"
sed 's/"good\.sv"/"unmarked.sv"/' $here/good.json > "$work/unmarked.json"
expect first_stage_unmarked 1 '^VIOLATION core_seen -> u_seen_sync\.first_stage ' \
    --design "$work/unmarked.json" --work "$work/unmarked"

# allow the bad fixture's crossings, then give an entry without a reason
printf '%s\n' '# fixture entries' 'u_ready_sync.data_out apb_p* ready and error both follow the core reset' > "$work/allow.txt"
expect allowed 0 '^ALLOWED, NOT VERIFIED u_ready_sync\.data_out -> apb_pslverr ' \
    --design $here/bad.json --work "$work/allowed" --allow "$work/allow.txt"
echo 'u_ready_sync.data_out apb_pready' > "$work/allow_bare.txt"
expect allow_without_reason 2 'needs F and G patterns and a reason' \
    --design $here/bad.json --work "$work/allowed" --allow "$work/allow_bare.txt"

echo "reset_crossings test: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
    echo "reset_crossings test: PASS"
    exit 0
fi
echo "reset_crossings test: FAIL"
exit 1
