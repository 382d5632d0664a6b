#!/bin/bash
# Four-state check of the asarum_map RTL from reset

# Usage: tests/xprop/run_xprop.sh [RTL_FILE ...]
# The RTL comes from design.json; a file given here takes the place of the
# listed file of the same name. SIM_RUN names the simulator's run command
# (make passes it from tools/tools.mk); XPROP_WORK the work folder,
# build/checks/xprop by default.

cd "$(dirname "$0")/../.." || exit 2

work=${XPROP_WORK:-build/checks/xprop}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${XPROP_SEED:-1}

# Give up as a failure: a check that can't run never passes.
cannot_run() {
    echo "run_xprop: $1"
    echo "0 passed, 1 failed"
    exit 2
}

[ -n "$SIM_RUN" ] || cannot_run "SIM_RUN is not set; run it through make, which takes it from tools/tools.mk"
[ -n "$PDK_ROOT" ] || cannot_run "PDK_ROOT is not set, so the kit's clock gate and SRAM models can't be found"
for file in "$@"; do
    [ -f "$file" ] || cannot_run "$file is missing"
done
mkdir -p "$work"
rm -f "$work"/{sim.log,files.f}

# List the design's RTL, each replaced where a file of its name is given.
files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || cannot_run "design.json can't be read"
{
    echo "+define+FUNCTIONAL"
    for file in $files; do
        for replacement in "$@"; do
            [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
        done
        echo "$file"
    done
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "tests/xprop/xprop_tb.sv"
} > "$work/files.f"
echo "run_xprop: sources in $work/files.f"
grep -v '^+' "$work/files.f" | while read -r file; do
    [ -f "$file" ] || echo "run_xprop: missing $file"
done | grep . && cannot_run "a source is missing"

# Run four-state from reset.
echo "run_xprop: simulating asarum_map from reset, seed $seed"
$SIM_RUN -f "$work/files.f" --top xprop_tb --seed "$seed" > "$work/sim.log" 2>&1
simulation_status=$?
cat "$work/sim.log"
summary=$(grep -E '^xprop_tb: [0-9]+ passed, [0-9]+ failed' "$work/sim.log" | tail -1)
[ -n "$summary" ] || cannot_run "the simulation ended without its report (exit $simulation_status), see $work/sim.log"
passed=$(echo "$summary" | sed -E 's/^xprop_tb: ([0-9]+) passed.*/\1/')
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
if [ "$simulation_status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "run_xprop: FAILED: the simulation exited with $simulation_status"
    failed=1
fi
echo "run_xprop: results in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
