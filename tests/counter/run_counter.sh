#!/bin/bash
# Saturation of the event counter fields

# SIM_RUN names the simulator's run command (make passes it from
# tools/tools.mk); COUNTER_WORK the work folder, build/checks/counter by
# default. The unit is run once as designed and once with its field adder
# stripped of saturation, which must fail.

cd "$(dirname "$0")/../.." || exit 2

work=${COUNTER_WORK:-build/checks/counter}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

cannot_run() {
    echo "run_counter: $1"
    echo "0 passed, 1 failed"
    exit 2
}

[ -n "$SIM_RUN" ] || cannot_run "SIM_RUN is not set; run it through make, which takes it from tools/tools.mk"
[ -n "$PDK_ROOT" ] || cannot_run "PDK_ROOT is not set, so the kit's SRAM model can't be found"
rm -rf "$work"
mkdir -p "$work/wrapping"

# Strip the saturation from a copy of the field adder.
sed 's/assign result = total\[WIDTH\] ? {WIDTH{1.b1}} : total\[WIDTH-1:0\];/assign result = total[WIDTH-1:0];/' \
    rtl/counter_field_adder.sv > "$work/wrapping/counter_field_adder.sv"
cmp -s rtl/counter_field_adder.sv "$work/wrapping/counter_field_adder.sv" \
    && cannot_run "the saturation line of rtl/counter_field_adder.sv was not found"

# run the unit with one adder and say whether its verdict was the expected one
passed=0
failed=0
run_unit() {
    local label=$1 adder=$2 wanted=$3
    {
        echo "+define+FUNCTIONAL"
        echo "$adder"
        echo "rtl/sram_256x64.sv"
        echo "rtl/event_counter_unit.sv"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "tests/counter/counter_tb.sv"
    } > "$work/$label.f"
    echo "run_counter: $label, expecting $wanted"
    $SIM_RUN -f "$work/$label.f" --top counter_tb > "$work/$label.log" 2>&1
    sed 's/^/    /' "$work/$label.log" | grep -E 'counter_tb:|COUNTER'
    verdict=$(grep -oE '^COUNTER (PASS|FAIL)' "$work/$label.log" | tail -1)
    if [ -z "$verdict" ]; then
        echo "run_counter: $label ended without a verdict, see $work/$label.log"
        failed=$((failed + 1))
    elif [ "$verdict" = "COUNTER $wanted" ]; then
        echo "run_counter: $label passed"
        passed=$((passed + 1))
    else
        echo "run_counter: $label FAILED: $verdict"
        failed=$((failed + 1))
    fi
}

run_unit design rtl/counter_field_adder.sv PASS
run_unit wrapping "$work/wrapping/counter_field_adder.sv" FAIL

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
