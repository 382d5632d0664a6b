#!/bin/bash
# Flat timing of asarum_map with the routed partitions

cd "$(dirname "$0")/.." || exit 2

top_dir=${FLAT_TOP_DIR:-build/asarum_map}
lane_dir=${FLAT_LANE_DIR:-build/map_lane}
work=${FLAT_WORK:-build/flat}
threads=${FLAT_THREADS:-4}
openroad=${FLAT_OPENROAD:-openroad}
sta=${FLAT_STA:-sta}
sdc=${FLAT_SDC:-constraints/asarum_map.sdc}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}

# The sign-off command's max and min RC: the nominal extraction scaled, as
# its slow and fast SPEFs are.
declare -A capacitance_scale=([slow]=1.12 [fast]=0.88)

fail() {
    echo "flat_timing: FAIL: $*"
    exit 1
}

# check the inputs
for file in "$top_dir/final.def" "$top_dir/final.v" "$lane_dir/final.def" "$lane_dir/final.v" \
        "$lane_dir/views/map_lane.lef" "$sdc"; do
    [ -s "$file" ] || fail "$file is missing"
done
for tool in "$openroad" "$sta"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
sha256sum "$top_dir/final.def" "$top_dir/final.v" "$lane_dir/final.def" "$lane_dir/final.v" \
    "$lane_dir/views/map_lane.lef" "$sdc" scripts/flat_timing.tcl > "$work/inputs.sha256"

# Extract each level once, then scale it to each corner.
for level in map_lane asarum_map; do
    if [ $level = map_lane ]; then
        def=$lane_dir/final.def
        block_lef=
    else
        def=$top_dir/final.def
        block_lef=$lane_dir/views/map_lane.lef
    fi
    mkdir -p "$work/$level"
    # Keep an extraction that is newer than its DEF and this script.
    if [ "$work/$level/nominal.spef" -nt "$def" ] && [ "$work/$level/nominal.spef" -nt scripts/flat_timing.tcl ] \
            && grep -qx "$def" "$work/$level/source" 2>/dev/null; then
        echo "flat_timing: $level: $work/$level/nominal.spef is newer than $def, kept"
    else
        echo "flat_timing: extracting $level from $def"
        FLAT_STEP=extract FLAT_OUT="$work/$level" FLAT_DEF="$def" FLAT_BLOCK_LEF="$block_lef" \
            FLAT_SPEF="$work/$level/nominal.spef" \
            "$openroad" -threads "$threads" -no_splash -exit scripts/flat_timing.tcl > "$work/$level/extract.log" 2>&1 \
            || { tail -20 "$work/$level/extract.log"; fail "extraction of $level, see $work/$level/extract.log"; }
        echo "$def" > "$work/$level/source"
    fi
    grep -q '^\*C_UNIT 1 PF$' "$work/$level/nominal.spef" || fail "$level: the SPEF has no C_UNIT 1 PF line"
    for corner in $corners; do
        sed "0,/^\*C_UNIT 1 PF\$/s//*C_UNIT ${capacitance_scale[$corner]} PF/" \
            "$work/$level/nominal.spef" > "$work/$level/$corner.spef"
    done
done

# Time each mode and corner in a session of its own.
status=0
for mode in $modes; do
    for corner in $corners; do
        out=$work/${mode}_$corner
        mkdir -p "$out"
        rm -f "$out/figures.txt"
        echo "flat_timing: timing $mode at the $corner corner"
        SIGNOFF_MODE=$mode FLAT_STEP=timing FLAT_CORNER=$corner FLAT_OUT="$out" \
            FLAT_TOP_NETLIST="$top_dir/final.v" FLAT_LANE_NETLIST="$lane_dir/final.v" \
            FLAT_TOP_SPEF="$work/asarum_map/$corner.spef" FLAT_LANE_SPEF="$work/map_lane/$corner.spef" \
            FLAT_SDC="$sdc" \
            "$sta" -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$out/sta.log" 2>&1
        if [ $? -ne 0 ] || ! grep -q '^hold_tns_ns ' "$out/figures.txt" 2>/dev/null; then
            tail -20 "$out/sta.log"
            echo "flat_timing: FAIL $mode $corner: the session did not finish, see $out/sta.log"
            status=1
        fi
    done
done

# Summarize: every slack must be met.
echo "flat_timing: mode corner setup_wns setup_tns hold_wns hold_tns"
for mode in $modes; do
    for corner in $corners; do
        figures=$work/${mode}_$corner/figures.txt
        [ -f "$figures" ] || continue
        read -r setup_wns setup_tns hold_wns hold_tns < <(awk '
            $1 == "setup_wns_ns" { a = $2 } $1 == "setup_tns_ns" { b = $2 }
            $1 == "hold_wns_ns" { c = $2 } $1 == "hold_tns_ns" { d = $2 }
            END { print a, b, c, d }' "$figures")
        verdict=PASS
        if awk -v s="$setup_wns" -v h="$hold_wns" 'BEGIN { exit !(s == "" || h == "" || s < 0 || h < 0) }'; then
            verdict=FAIL
            status=1
        fi
        echo "$verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns"
    done
done
if [ $status -eq 0 ]; then
    echo "flat_timing: PASS"
else
    echo "flat_timing: FAIL"
fi
exit $status
