#!/bin/bash
# Scan shift check of one level's netlist

# Usage: tests/scan/run_scan.sh TOP NETLIST [BLOCK_NETLIST ...]
# SIM_RUN names the simulator's run command (make passes it from
# tools/tools.mk); SCAN_WORK the work folder, build/checks/scan/TOP by default;
# SCAN_SPARES a regular expression for spare flops, which stay off the chains.

cd "$(dirname "$0")/../.." || exit 2

top=$1
shift
netlists=("$@")
work=${SCAN_WORK:-build/checks/scan/$top}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seed=${SCAN_SEED:-1}

# Give up as a failure: a check that can't run never passes.
cannot_run() {
    echo "run_scan: $top: $1"
    echo "0 passed, 1 failed"
    exit 2
}

[ -n "$top" ] && [ ${#netlists[@]} -gt 0 ] || cannot_run "usage: run_scan.sh TOP NETLIST [BLOCK_NETLIST ...]"
[ -n "$SIM_RUN" ] || cannot_run "SIM_RUN is not set; run it through make, which takes it from tools/tools.mk"
[ -n "$PDK_ROOT" ] || cannot_run "PDK_ROOT is not set, so the kit's cell models can't be found"
for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || cannot_run "$netlist is missing"
done
mkdir -p "$work"
rm -f "$work"/{trace.log,sim.log,files.f,scan_chains.svh,scan_design.svh,chains.txt}

# Trace the chains and write the bench's includes.
echo "run_scan: $top: tracing the chains of ${netlists[*]}"
python3 tests/scan/scan_chains.py "${netlists[@]}" --top "$top" --bench "$work" ${SCAN_SPARES:+--spares "$SCAN_SPARES"} \
    | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
[ $trace_status -le 1 ] || cannot_run "the chains could not be traced, see $work/trace.log"
[ -f "$work/scan_chains.svh" ] || cannot_run "no chain could be traced, so nothing can be shifted"
chains=$(grep -c '^chain [0-9]*:' "$work/trace.log")

# List the sources: kit models, the SRAMs the netlists use, netlists, bench.
memories=$(grep -ho '^ *RM_IHPSG13_[A-Za-z0-9_]*' "${netlists[@]}" | sort -u)
for memory in $memories; do
    [ -f "$kit/sg13g2_sram/verilog/$memory.v" ] || cannot_run "no model of $memory in the kit"
done
{
    echo "+define+FUNCTIONAL"
    echo "-I $work"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for memory in $memories; do
        echo "$kit/sg13g2_sram/verilog/$memory.v"
        case $memory in
            RM_IHPSG13_1P_*) echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ;;
            RM_IHPSG13_2P_*) echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" ;;
        esac
    done | sort -u
    printf '%s\n' "${netlists[@]}"
    echo "tests/scan/scan_shift_tb.sv"
} > "$work/files.f"

# Shift from X, four-state, without the cells' timing.
echo "run_scan: $top: shifting at 40 ns, seed $seed"
$SIM_RUN -f "$work/files.f" --top scan_shift_tb --seed "$seed" -nospecify > "$work/sim.log" 2>&1
simulation_status=$?
cat "$work/sim.log"
grep -q '^scan_shift_tb: .* passed, .* failed in simulation' "$work/sim.log" \
    || cannot_run "the simulation ended without its report (exit $simulation_status), see $work/sim.log"

# Count each chain once: a trace failure or the simulation's verdict.
passed=$(grep -c '^chain [0-9]*: length [0-9]*, passed' "$work/sim.log")
failed=$(( $(grep -c '^chain [0-9]*: length [0-9]*, FAILED' "$work/sim.log") \
    + $(grep -c '^chain [0-9]*: FAILED trace' "$work/trace.log") ))

# Flops on no chain or without scan fail the level; they count once if
# every chain passed.
if grep -q 'on none: [1-9]' "$work/trace.log"; then
    echo "run_scan: $top: FAILED: scan flops on no chain, see $work/trace.log"
    [ "$failed" -gt 0 ] || failed=1
fi
if grep -q '^flops without scan: [1-9]' "$work/trace.log"; then
    echo "run_scan: $top: FAILED: flops without scan, see $work/trace.log"
    [ "$failed" -gt 0 ] || failed=1
fi
if [ $((passed + failed)) -lt "$chains" ]; then
    echo "run_scan: $top: FAILED: only $((passed + failed)) of $chains chains have a result"
    failed=$((chains - passed))
fi
if [ "$simulation_status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "run_scan: $top: FAILED: the simulation exited with $simulation_status"
    failed=1
fi
echo "run_scan: $top: $chains chains, results in $work"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
