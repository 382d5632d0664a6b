#!/bin/sh
# Updated platform against the installed kit

cd "$(dirname "$0")/../.." || exit 2
kit=${KIT_SOURCE:-${FLOW_HOME:+$FLOW_HOME/platforms/ihp-sg13g2}}
platform=${KIT_PLATFORM:-build/kit/platform}
list=${KIT_BANNED:-build/kit/banned_cells.txt}
work=${KIT_WORK:-build/kit/test}
passed=0
failed=0

# the cells that the kit update bans
expected_banned="sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
sg13g2_dlygate4sd3_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1
sg13g2_sdfrbpq_2"

say() {
    echo "kit_update test: $*"
}

# count one result, with the log of the step indented
record() {
    label=$1
    status=$2
    log=$3
    [ -n "$log" ] && [ -f "$log" ] && sed 's/^/    /' "$log"
    if [ "$status" -eq 0 ]; then
        say "PASS $label"
        passed=$((passed + 1))
    else
        say "FAIL $label"
        failed=$((failed + 1))
    fi
}

# Compare one file or the folder layout with the kit, by mode.
compare() {
    python3 - "$@" <<'EOF'
import os
import re
import sys
from decimal import Decimal

mode, kit, platform = sys.argv[1:4]
extra = sys.argv[4:]
FACTORS = {"Metal2": Decimal("1.10"), "Metal3": Decimal("1.10"), "Metal4": Decimal("1.10"),
           "Metal5": Decimal("1.10"), "TopMetal1": Decimal("1.05"), "TopMetal2": Decimal("1.05")}
RULES_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
problems = []


def read(path):
    with open(path) as handle:
        return handle.read()


def scaled(old, new, factor):
    return Decimal(new) == Decimal(old) * factor


def line_pairs(old_path, new_path):
    old_lines = read(old_path).splitlines()
    new_lines = read(new_path).splitlines()
    if len(old_lines) != len(new_lines):
        problems.append(f"{len(new_lines)} lines, the kit has {len(old_lines)}")
        return []
    return list(zip(old_lines, new_lines))


def groups(text, start, end_of):
    """Blocks that start at a line matching start and end at end_of(name)."""
    found = {}
    rest = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = re.match(start, lines[index])
        if not match:
            rest.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        end = index
        while end < len(lines) and lines[end].rstrip("\n") != end_of(name):
            end += 1
        if name in found or end == len(lines):
            problems.append(f"group {name} is repeated or not closed")
        found[name] = "".join(lines[index:end + 1])
        index = end + 1
    return found, rest


if mode == "layout":
    changed = {"lef/sg13g2_stdcell.lef", "lef/sg13g2_tech.lef", "setRC.tcl",
               "IHP_rcx_patterns.rules"}
    changed |= {f"lib/{name}" for name in os.listdir(os.path.join(kit, "lib"))
                if re.match(r"sg13g2_stdcell_.*\.lib$", name)}
    links = 0
    for folder in ["", "lib", "lef"]:
        kit_names = set(os.listdir(os.path.join(kit, folder)))
        names = set(os.listdir(os.path.join(platform, folder)))
        for name in sorted(kit_names ^ names):
            problems.append(f"{os.path.join(folder, name)} is only in "
                            f"{'the kit' if name in kit_names else 'the platform'}")
        for name in sorted(kit_names & names):
            path = os.path.join(folder, name)
            target = os.path.join(platform, path)
            if folder == "" and name in ("lib", "lef"):
                if os.path.islink(target) or not os.path.isdir(target):
                    problems.append(f"{path} is not a folder of its own")
            elif path in changed:
                if os.path.islink(target) or not os.path.isfile(target):
                    problems.append(f"{path} is not a file of its own")
            elif path == "rcx_patterns.rules":
                if os.readlink(target) != "IHP_rcx_patterns.rules":
                    problems.append(f"{path} does not link to IHP_rcx_patterns.rules")
            elif not os.path.islink(target):
                problems.append(f"{path} is not a link")
            elif os.path.realpath(target) != os.path.realpath(os.path.join(kit, path)):
                problems.append(f"{path} links to {os.path.realpath(target)}")
            else:
                links += 1
    print(f"{len(changed)} files changed, {links} links to the kit")

elif mode == "liberty":
    banned = set(extra)
    start = r"^  cell \((\S+)\) \{$"
    kit_cells, kit_rest = groups(read(kit), start, lambda name: "  }")
    cells, rest = groups(read(platform), start, lambda name: "  }")
    for name in sorted(banned & set(cells)):
        problems.append(f"banned cell {name} is still there")
    for name in sorted(set(kit_cells) - banned):
        if name not in cells:
            problems.append(f"{name} is missing")
        elif cells[name] != kit_cells[name]:
            problems.append(f"{name} differs from the kit's")
    for name in sorted(set(cells) - set(kit_cells)):
        problems.append(f"{name} is not in the kit")
    if rest != kit_rest:
        problems.append("the text outside the cell groups differs from the kit's")
    print(f"{len(kit_cells)} cells in the kit, {len(cells)} here, "
          f"{sum(1 for name in cells if cells[name] == kit_cells.get(name))} equal to the kit's")

elif mode == "cell-lef":
    banned = set(extra)
    start = r"^MACRO (\S+)$"
    kit_macros, kit_rest = groups(read(kit), start, lambda name: f"END {name}")
    macros, rest = groups(read(platform), start, lambda name: f"END {name}")
    for name in sorted(banned & set(macros)):
        problems.append(f"banned macro {name} is still there")
    for name in sorted(set(kit_macros) - banned):
        if macros.get(name) != kit_macros[name]:
            problems.append(f"macro {name} is missing or differs from the kit's")
    for name in sorted(set(macros) - set(kit_macros)):
        problems.append(f"macro {name} is not in the kit")
    if [line for line in rest if line.strip()] != [line for line in kit_rest if line.strip()]:
        problems.append("the text outside the macros differs from the kit's")
    print(f"{len(kit_macros)} macros in the kit, {len(macros)} here")

elif mode == "tech-lef":
    layer = None
    seen = set()
    for number, (old, new) in enumerate(line_pairs(kit, platform), 1):
        words = old.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        if old == new:
            continue
        pattern = r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;\s*)$"
        old_match, new_match = re.match(pattern, old), re.match(pattern, new)
        if layer not in FACTORS or not old_match or not new_match \
                or old_match.group(1) != new_match.group(1) \
                or old_match.group(3) != new_match.group(3):
            problems.append(f"line {number} differs: '{new.strip()}'")
        elif not scaled(old_match.group(2), new_match.group(2), FACTORS[layer]):
            problems.append(f"line {number}, {layer}: {new_match.group(2)} is not "
                            f"{FACTORS[layer]} x {old_match.group(2)}")
        else:
            keyword = old_match.group(1).split()[-1]
            seen.add((layer, keyword))
            print(f"{layer} {keyword} {old_match.group(2)} x{FACTORS[layer]} = {new_match.group(2)}")
    for layer in FACTORS:
        for keyword in ("CPERSQDIST", "EDGECAPACITANCE"):
            if (layer, keyword) not in seen:
                problems.append(f"{layer} {keyword} is not scaled")

elif mode == "rc-script":
    targets = {f"-layer {name}": Decimal("1.10") for name in
               ("Metal2", "Metal3", "Metal4", "Metal5")}
    targets.update({"-signal": Decimal("1.10"), "-clock": Decimal("1.10")})
    seen = set()
    for number, (old, new) in enumerate(line_pairs(kit, platform), 1):
        if old == new:
            continue
        pattern = r"^(set_(?:layer|wire)_rc (-layer \S+|-signal|-clock) .*-capacitance )(\S+)(\s*)$"
        old_match, new_match = re.match(pattern, old), re.match(pattern, new)
        if not old_match or not new_match or old_match.group(1) != new_match.group(1) \
                or old_match.group(4) != new_match.group(4) \
                or old_match.group(2) not in targets:
            problems.append(f"line {number} differs: '{new.strip()}'")
            continue
        target = old_match.group(2)
        if not scaled(old_match.group(3), new_match.group(3), targets[target]):
            problems.append(f"line {number}: {new_match.group(3)} is not "
                            f"{targets[target]} x {old_match.group(3)}")
        else:
            seen.add(target)
            print(f"{target} {old_match.group(3)} x{targets[target]} = {new_match.group(3)}")
    for target in sorted(set(targets) - seen):
        problems.append(f"{target} capacitance is not scaled")

elif mode == "rules":
    header = None
    in_table = False
    counts = {}
    for number, (old, new) in enumerate(line_pairs(kit, platform), 1):
        words = old.split()
        if words and words[0] == "Metal":
            header = words
        elif words and words[0] == "DIST":
            in_table = True
        elif words and words[0] == "END":
            in_table = False
        elif in_table and len(words) == 4:
            factor = None
            if header[2] != "RESOVER":
                factor = FACTORS.get(RULES_LAYERS[int(header[1]) - 1])
            if factor is not None:
                fields = new.split()
                if len(fields) != 4 or fields[0] != words[0] or fields[3] != words[3] \
                        or not scaled(words[1], fields[1], factor) \
                        or not scaled(words[2], fields[2], factor):
                    problems.append(f"line {number} ({' '.join(header)}): '{new}' is not "
                                    f"'{old}' with x{factor} capacitances")
                layer = RULES_LAYERS[int(header[1]) - 1]
                counts[layer] = counts.get(layer, 0) + 1
                continue
        if old != new:
            problems.append(f"line {number} differs: '{new}'")
    for layer in FACTORS:
        print(f"{layer}: {counts.get(layer, 0)} lines x{FACTORS[layer]}")
        if not counts.get(layer):
            problems.append(f"no table of {layer} found")

for problem in problems[:20]:
    print(f"FAIL: {problem}")
if len(problems) > 20:
    print(f"FAIL: {len(problems) - 20} more")
sys.exit(1 if problems else 0)
EOF
}

# check the inputs
if [ -z "$kit" ] || [ ! -d "$kit" ]; then
    say "FAIL: no installed kit (FLOW_HOME or KIT_SOURCE is not set)"
    exit 2
fi
for file in "$platform" "$list"; do
    if [ ! -e "$file" ]; then
        say "FAIL: $file is missing; make kit-update builds it"
        exit 2
    fi
done
rm -rf "$work"
mkdir -p "$work" || exit 2
say "kit $kit"
say "platform $platform"

# Compare the derived list with the expected one
say "banned list"
echo "$expected_banned" | tr ' ' '\n' | sed '/^$/d' | sort > "$work/expected_banned.txt"
sort "$list" > "$work/banned.txt"
diff "$work/expected_banned.txt" "$work/banned.txt" > "$work/banned_list.log"
record "banned list, $(wc -l < "$work/banned.txt") cells" $? "$work/banned_list.log"
banned=$(cat "$work/banned.txt")

# Check which files are links and which are the platform's own
say "platform folder"
compare layout "$kit" "$platform" > "$work/layout.log" 2>&1
record "platform folder" $? "$work/layout.log"

# Read each Liberty with STA, then compare its cell groups with the kit's
for kit_lib in "$kit"/lib/sg13g2_stdcell_*.lib; do
    name=$(basename "$kit_lib")
    lib="$platform/lib/$name"
    say "$name"
    for side in kit platform; do
        file=$kit_lib
        [ $side = platform ] && file=$lib
        {
            echo "read_liberty $file"
            echo 'puts "cells [llength [get_lib_cells */*]]"'
            for cell in $banned; do
                echo "if {[llength [get_lib_cells -quiet */$cell]]} { puts \"banned $cell\" }"
            done
        } > "$work/$name.$side.tcl"
        sta -no_init -no_splash -exit "$work/$name.$side.tcl" > "$work/$name.$side.sta.log" 2>&1
        echo "exit $?" >> "$work/$name.$side.sta.log"
    done
    kit_cells=$(sed -n 's/^cells //p' "$work/$name.kit.sta.log")
    cells=$(sed -n 's/^cells //p' "$work/$name.platform.sta.log")
    wanted=$(( ${kit_cells:-0} - $(echo "$banned" | wc -w) ))
    status=0
    if ! grep -q '^exit 0$' "$work/$name.platform.sta.log" \
            || grep -Eq '^(Error|Warning)' "$work/$name.platform.sta.log"; then
        status=1
    elif [ -z "$kit_cells" ] || [ "$cells" != "$wanted" ] \
            || grep -q '^banned ' "$work/$name.platform.sta.log"; then
        status=1
    fi
    echo "kit $kit_cells cells, platform ${cells:-none}, $wanted expected" >> "$work/$name.platform.sta.log"
    record "$name reads in STA" $status "$work/$name.platform.sta.log"
    compare liberty "$kit_lib" "$lib" $banned > "$work/$name.groups.log" 2>&1
    record "$name cell groups" $? "$work/$name.groups.log"
done

# Compare the LEFs
say "cell LEF"
compare cell-lef "$kit/lef/sg13g2_stdcell.lef" "$platform/lef/sg13g2_stdcell.lef" $banned \
    > "$work/cell_lef.log" 2>&1
record "cell LEF macros" $? "$work/cell_lef.log"

say "tech LEF"
compare tech-lef "$kit/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_tech.lef" > "$work/tech_lef.log" 2>&1
record "tech LEF capacitances" $? "$work/tech_lef.log"

# Read every view that the layout scripts read, through their kit script
say "platform in the layout tool"
if [ -z "$PNR_RUN" ]; then
    echo "PNR_RUN is not set; run the test through make, which takes it from tools/tools.mk" \
        > "$work/flow_read.log"
    record "platform in the layout tool, not run" 1 "$work/flow_read.log"
else
    {
        echo 'source flow/kit.tcl'
        echo 'read_lef $tech_lef'
        echo 'read_lef $cell_lef'
        echo 'read_lef $sram_lef'
        echo 'read_corner_libraries'
        echo 'source $rc_script'
        echo 'puts "masters [llength [[[ord::get_db] findLib sg13g2_stdcell] getMasters]]"'
        for cell in $banned; do
            echo "if {[llength [get_lib_cells -quiet */$cell]]} { puts \"banned $cell\" }"
        done
    } > "$work/flow_read.tcl"
    PLATFORM_DIR=$platform $PNR_RUN "$work/flow_read.tcl" > "$work/flow_read.log" 2>&1
    status=$?
    masters=$(sed -n 's/^masters //p' "$work/flow_read.log")
    wanted=$(( $(grep -c '^MACRO ' "$kit/lef/sg13g2_stdcell.lef") - $(echo "$banned" | wc -w) ))
    if [ $status -ne 0 ] || [ "$masters" != "$wanted" ] || grep -q '^banned ' "$work/flow_read.log"; then
        echo "exit $status, ${masters:-no} cell masters, $wanted expected" >> "$work/flow_read.log"
        record "platform in the layout tool" 1 "$work/flow_read.log"
    else
        echo "exit 0, $masters cell masters, no banned Liberty cell" > "$work/flow_read.summary"
        record "platform in the layout tool" 0 "$work/flow_read.summary"
    fi
fi

# Compare the RC estimates and the extraction rules
say "setRC.tcl"
compare rc-script "$kit/setRC.tcl" "$platform/setRC.tcl" > "$work/rc_script.log" 2>&1
record "setRC.tcl capacitances" $? "$work/rc_script.log"

say "extraction rules"
compare rules "$kit/IHP_rcx_patterns.rules" "$platform/IHP_rcx_patterns.rules" > "$work/rules.log" 2>&1
status=$?
if ! cmp -s "$platform/rcx_patterns.rules" "$platform/IHP_rcx_patterns.rules"; then
    echo "FAIL: rcx_patterns.rules differs from IHP_rcx_patterns.rules" >> "$work/rules.log"
    status=1
fi
record "extraction rules capacitances" $status "$work/rules.log"

# Run the banned-cell check on the fixtures
check() {
    label=$1
    wanted=$2
    pattern=$3
    shift 3
    say "banned-cell check, $label"
    python3 scripts/banned_cells.py --list "$list" "$@" > "$work/check_$label.log" 2>&1
    status=$?
    echo "exit $status, $wanted expected" >> "$work/check_$label.log"
    if [ $status -ne "$wanted" ] || ! grep -Eq "$pattern" "$work/check_$label.log"; then
        record "banned-cell check, $label" 1 "$work/check_$label.log"
    else
        record "banned-cell check, $label" 0 "$work/check_$label.log"
    fi
}

check clean_netlist 0 'PASS: no banned cell' tests/cases/kit_update_clean.v
check banned_def 1 'sg13g2_sdfrbpq_1 +1 +e\.g\. stage_reg\\\[0\\\]' tests/cases/kit_update_banned.def
check missing_def 2 'NOT RUN: .*eco/final\.def does not exist' \
    tests/cases/kit_update_clean.v "$work/eco/final.def"

# miscount the components of the bad fixture
sed 's/^COMPONENTS 7 ;/COMPONENTS 8 ;/' tests/cases/kit_update_banned.def > "$work/miscounted.def"
check miscounted_def 2 '7 components read, 8 declared' "$work/miscounted.def"

# name every cell of the kit in a netlist
{
    echo "module every_cell ();"
    sed -n 's/^MACRO \(sg13g2_[a-z0-9_]*\)$/  \1 cell_\1 ();/p' "$kit/lef/sg13g2_stdcell.lef"
    echo "endmodule"
} > "$work/every_cell.v"
check every_kit_cell 1 "$(echo "$banned" | wc -w) of a banned cell" "$work/every_cell.v"

[ $failed -eq 0 ] && say "PASS" || say "FAIL"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
