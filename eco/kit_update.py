#!/usr/bin/env python3
"""Updated IHP SG13G2 platform for the kit-update ECO."""

import argparse
import os
import re
import shutil
import sys
from decimal import Decimal

# wire capacitance factors per layer
METAL_FACTOR = Decimal("1.10")
TOP_METAL_FACTOR = Decimal("1.05")
LAYER_FACTORS = {
    "Metal2": METAL_FACTOR,
    "Metal3": METAL_FACTOR,
    "Metal4": METAL_FACTOR,
    "Metal5": METAL_FACTOR,
    "TopMetal1": TOP_METAL_FACTOR,
    "TopMetal2": TOP_METAL_FACTOR,
}

# The extraction rules number the layers 1 to 7, Metal1 to TopMetal2.
RULES_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The routed-net estimates are averages over the Metal2 to Metal5 routing.
WIRE_FACTOR = METAL_FACTOR

RULES_FILE = "IHP_rcx_patterns.rules"
STDCELL_LEF = "lef/sg13g2_stdcell.lef"
TECH_LEF = "lef/sg13g2_tech.lef"
RC_SCRIPT = "setRC.tcl"

CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def log(message):
    print(f"kit_update: {message}", flush=True)


class KitError(Exception):
    pass


# numbers

def scale_number(text, factor):
    """The exact product, written in the notation of the kit's number."""
    value = Decimal(text) * factor
    if value == 0:
        return text
    mark = "E" if "E" in text else "e" if "e" in text else None
    if mark is None:
        places = len(text.split(".")[1]) if "." in text else 0
        digits = max(places, -value.normalize().as_tuple().exponent)
        return f"{value:.{digits}f}"

    mantissa, exponent = text.split(mark)
    source_digits = len(mantissa.replace("-", "").replace("+", "").replace(".", "").lstrip("0"))
    sign, value_digits, value_exponent = value.normalize().as_tuple()
    needed = len(value_digits)
    digits = max(source_digits, needed)
    padded = "".join(str(d) for d in value_digits) + "0" * (digits - needed)
    power = value_exponent + needed - 1
    body = padded[0] + ("." + padded[1:] if digits > 1 else "")
    width = len(exponent.lstrip("+-"))
    exponent_text = ("-" if power < 0 else "+" if exponent.startswith("+") else "") \
        + str(abs(power)).rjust(width, "0")
    return ("-" if sign else "") + body + mark + exponent_text


def replace_number(line, pattern, factor):
    """Scale the number caught by the first group of pattern in one line."""
    match = re.search(pattern, line)
    if not match:
        raise KitError(f"no number to scale in '{line.strip()}'")
    old = match.group(1)
    new = scale_number(old, factor)
    return line[:match.start(1)] + new + line[match.end(1):], old, new


# Liberty

def liberty_cells(text):
    """Each top-level cell group of a Liberty as (name, start, end) offsets."""
    cells = []
    depth = 0
    position = 0
    start = name = None
    in_string = in_comment = False
    lines = text.splitlines(keepends=True)
    for line in lines:
        if depth == 1 and not in_comment and not in_string:
            match = CELL_HEADER.match(line)
            if match:
                name, start = match.group(1), position
        index = 0
        while index < len(line):
            char = line[index]
            if in_comment:
                if line.startswith("*/", index):
                    in_comment = False
                    index += 1
            elif in_string:
                if char == "\\":
                    index += 1
                elif char == '"':
                    in_string = False
            elif line.startswith("/*", index):
                in_comment = True
                index += 1
            elif char == '"':
                in_string = True
            elif char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth < 0:
                    raise KitError(f"unbalanced braces at offset {position + index}")
            index += 1
        position += len(line)
        if start is not None and depth == 1:
            cells.append((name, start, position))
            start = None
    if depth != 0 or in_string or in_comment:
        raise KitError("file ends inside a group, a string or a comment")
    return cells


def classify(name, group):
    """Why a cell is banned, or an empty list."""
    reasons = []
    drive = name.rsplit("_", 1)[-1]
    has_ff = re.search(r"\bff\s*\(", group) is not None
    has_scan = re.search(r"\btest_cell\s*\(", group) is not None \
        or re.search(r"signal_type\s*:\s*\"?test_scan_", group) is not None
    if has_ff and drive == "1":
        reasons.append("flip-flop of drive 1")
    if has_scan:
        reasons.append("scan flop")
    if "dlygate" in name:
        reasons.append("delay cell")
    return reasons


def strip_cells(text, cells, banned):
    kept = []
    position = 0
    for name, start, end in cells:
        if name in banned:
            kept.append(text[position:start])
            position = end
    kept.append(text[position:])
    return "".join(kept)


# LEF

def strip_macros(text, banned):
    """Remove MACRO blocks and the blank line that follows each."""
    lines = text.splitlines(keepends=True)
    kept = []
    removed = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "MACRO" and words[1] in banned:
            name = words[1]
            end = index + 1
            while end < len(lines) and lines[end].split() != ["END", name]:
                end += 1
            if end == len(lines):
                raise KitError(f"MACRO {name} has no END")
            end += 1
            if end < len(lines) and not lines[end].strip():
                end += 1
            removed.append(name)
            index = end
            continue
        kept.append(lines[index])
        index += 1
    return "".join(kept), removed


def scale_tech_lef(text):
    lines = text.splitlines(keepends=True)
    layer = None
    changes = []
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        if layer not in LAYER_FACTORS or not words:
            continue
        if words[0] == "CAPACITANCE" and len(words) > 1 and words[1] == "CPERSQDIST":
            pattern = rf"CPERSQDIST\s+({NUMBER})"
        elif words[0] == "EDGECAPACITANCE":
            pattern = rf"EDGECAPACITANCE\s+({NUMBER})"
        else:
            continue
        lines[index], old, new = replace_number(line, pattern, LAYER_FACTORS[layer])
        changes.append((layer, "CPERSQDIST" if words[0] == "CAPACITANCE" else words[0], old, new))
    return "".join(lines), changes


# RC estimates

def scale_rc_script(text):
    lines = text.splitlines(keepends=True)
    changes = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#") or "-capacitance" not in words:
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            target = words[words.index("-layer") + 1]
            factor = LAYER_FACTORS.get(target)
        elif words[0] == "set_wire_rc":
            target = " ".join(word for word in words if word in ("-signal", "-clock"))
            factor = WIRE_FACTOR
        else:
            continue
        if factor is None:
            continue
        lines[index], old, new = replace_number(line, rf"-capacitance\s+({NUMBER})", factor)
        changes.append((target, old, new))
    return "".join(lines), changes


# extraction rules

def scale_rules(text):
    """Scale coupling and fringe of every capacitance table by its wire layer."""
    lines = text.splitlines(keepends=True)
    header = None
    in_table = False
    counts = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal":
            header = words
            continue
        if words[0] == "DIST":
            in_table = True
            continue
        if words[0] == "END":
            in_table = False
            continue
        if not in_table:
            continue
        if header is None or len(header) < 3:
            raise KitError(f"line {index + 1}: table without a Metal header")
        if len(words) != 4:
            raise KitError(f"line {index + 1}: {len(words)} columns, not 4")

        # The RESOVER tables hold spacings and a resistance, which the
        # extractor reads as geometry, and no capacitance, so they stay as
        # they are.
        if header[2] == "RESOVER":
            continue
        layer = RULES_LAYERS[int(header[1]) - 1]
        factor = LAYER_FACTORS.get(layer)
        if factor is None:
            continue
        fields = re.match(r"^(\s*\S+\s+)(\S+)(\s+)(\S+)(\s+\S+\s*)$", line)
        lines[index] = fields.group(1) + scale_number(fields.group(2), factor) + fields.group(3) \
            + scale_number(fields.group(4), factor) + fields.group(5)
        counts[layer] = counts.get(layer, 0) + 1
    return "".join(lines), counts


# platform folder

def link_tree(source, target, changed):
    """Link every kit file into target, with a real folder above each changed file."""
    os.makedirs(target)
    for entry in sorted(os.listdir(source)):
        source_path = os.path.join(source, entry)
        target_path = os.path.join(target, entry)
        inner = [path.split("/", 1)[1] for path in changed if path.startswith(entry + "/")]
        if entry in changed:
            continue

        # Keep a link between two kit files of one folder, such as
        # rcx_patterns.rules, inside the new folder, so that it follows the
        # changed file.
        if os.path.islink(source_path) and "/" not in os.readlink(source_path):
            os.symlink(os.readlink(source_path), target_path)
        elif inner and os.path.isdir(source_path):
            link_tree(source_path, target_path, inner)
        else:
            os.symlink(os.path.abspath(source_path), target_path)


def write(path, text):
    if os.path.lexists(path):
        raise KitError(f"{path} exists already")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    default_kit = None
    if os.environ.get("FLOW_HOME"):
        default_kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=default_kit, help="installed platform folder")
    parser.add_argument("--out", default="build/kit", help="output folder")
    arguments = parser.parse_args()

    kit = arguments.kit
    if not kit or not os.path.isdir(kit):
        log(f"FAIL: no platform folder at {kit or '$FLOW_HOME/platforms/ihp-sg13g2 (FLOW_HOME is not set)'}")
        return 2
    kit = os.path.abspath(kit)
    log(f"kit {kit}")

    # Find the standard-cell Liberty files, every corner
    liberties = sorted(f"lib/{name}" for name in os.listdir(os.path.join(kit, "lib"))
                       if re.match(r"^sg13g2_stdcell_.*\.lib$", name))
    if not liberties:
        log("FAIL: no standard-cell Liberty in the kit")
        return 2
    for path in [STDCELL_LEF, TECH_LEF, RC_SCRIPT, RULES_FILE]:
        if not os.path.isfile(os.path.join(kit, path)):
            log(f"FAIL: {path} is missing from the kit")
            return 2

    try:
        # Derive the banned cells from every corner
        outputs = {}
        groups = {}
        banned = {}
        for path in liberties:
            with open(os.path.join(kit, path)) as handle:
                text = handle.read()
            cells = liberty_cells(text)
            if not cells:
                raise KitError(f"{path}: no cell group found")
            groups[path] = (text, cells)
            found = {}
            for name, start, end in cells:
                reasons = classify(name, text[start:end])
                if reasons:
                    found[name] = reasons
            if banned and set(found) != set(banned):
                raise KitError(f"{path} bans {sorted(found)}, another corner {sorted(banned)}")
            banned = found
        for name, reasons in sorted(banned.items()):
            log(f"banned {name}: {', '.join(reasons)}")

        # Remove the banned cells from each Liberty
        for path in liberties:
            text, cells = groups[path]
            outputs[path] = strip_cells(text, cells, banned)
            removed = sum(1 for name, start, end in cells if name in banned)
            log(f"{path}: {removed} of {len(cells)} cells removed, {len(cells) - removed} kept")

        # Remove their macros from the cell LEF
        with open(os.path.join(kit, STDCELL_LEF)) as handle:
            outputs[STDCELL_LEF], removed = strip_macros(handle.read(), banned)
        missing = sorted(set(banned) - set(removed))
        if missing:
            raise KitError(f"{STDCELL_LEF} has no MACRO for {', '.join(missing)}")
        log(f"{STDCELL_LEF}: {len(removed)} macros removed")

        # Scale the layer capacitances of the tech LEF
        with open(os.path.join(kit, TECH_LEF)) as handle:
            outputs[TECH_LEF], changes = scale_tech_lef(handle.read())
        for layer, keyword, old, new in changes:
            log(f"{TECH_LEF}: {layer} {keyword} {old} -> {new}")
        if len(changes) != 2 * len(LAYER_FACTORS):
            raise KitError(f"{TECH_LEF}: {len(changes)} capacitances scaled, "
                           f"{2 * len(LAYER_FACTORS)} expected")

        # Scale the estimates of the placement and routing stages
        with open(os.path.join(kit, RC_SCRIPT)) as handle:
            outputs[RC_SCRIPT], changes = scale_rc_script(handle.read())
        for target, old, new in changes:
            log(f"{RC_SCRIPT}: {target} capacitance {old} -> {new}")
        targets = {target for target, old, new in changes}
        wanted = {"-signal", "-clock", "Metal2", "Metal3", "Metal4", "Metal5"}
        if not wanted <= targets:
            raise KitError(f"{RC_SCRIPT}: no capacitance for {', '.join(sorted(wanted - targets))}")

        # Scale the extraction rules
        with open(os.path.join(kit, RULES_FILE)) as handle:
            outputs[RULES_FILE], counts = scale_rules(handle.read())
        for layer in RULES_LAYERS:
            if layer in LAYER_FACTORS:
                log(f"{RULES_FILE}: {layer} x{LAYER_FACTORS[layer]}, "
                    f"{counts.get(layer, 0)} lines of coupling and fringe scaled")
        if set(counts) != set(LAYER_FACTORS):
            raise KitError(f"{RULES_FILE}: no table scaled for "
                           f"{', '.join(sorted(set(LAYER_FACTORS) - set(counts)))}")
    except KitError as error:
        log(f"FAIL: {error}")
        return 1

    # Lay out the platform next to the old one, then swap them
    out = os.path.abspath(arguments.out)
    platform = os.path.join(out, "platform")
    fresh = platform + ".new"
    shutil.rmtree(fresh, ignore_errors=True)
    os.makedirs(out, exist_ok=True)
    link_tree(kit, fresh, list(outputs))
    try:
        for path, text in outputs.items():
            write(os.path.join(fresh, path), text)
    except KitError as error:
        log(f"FAIL: {error}")
        return 1
    if os.path.isdir(platform):
        shutil.rmtree(platform)
    os.rename(fresh, platform)
    banned_list = os.path.join(out, "banned_cells.txt")
    with open(banned_list + ".new", "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(banned)))
    os.replace(banned_list + ".new", banned_list)

    log(f"{len(outputs)} files changed, every other file links to the kit")
    log(f"wrote {platform}")
    log(f"wrote {banned_list}, {len(banned)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
