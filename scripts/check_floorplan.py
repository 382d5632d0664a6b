#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
LANE_GAP_MAX = 40.0
CHAINS_PER_PARTITION = 4
TOP_CHAINS = {"clk_core": [16, 17], "pclk": [18]}
TOP_LAYER = {"map_lane": "TopMetal1", "asarum_map": "TopMetal2"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGE_TOLERANCE = 2.0

PIN_SIDES = {
    "map_lane": [("lane_in_*", "north"), ("*", "south")],
    "asarum_map": [
        ("sdh_in_*", "north"),
        ("sdh_out_*", "south"),
        ("trib_*", "west"),
        ("apb_*", "east"),
        ("pclk", "east"),
        ("presetn", "east"),
        ("*", "south"),
    ],
}

DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class CheckError(Exception):
    pass


def glob_match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    """Simple 'set NAME VALUE' and 'set NAME {...}' lines of a settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) \{(.*?)\}", text, re.M | re.S):
        settings[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set (\w+) ([^{\s][^\n]*)$", text, re.M):
        settings.setdefault(match.group(1), match.group(2).strip())
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [float(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M
        ):
            x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, count_x * step_x / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(
                r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                entry,
                re.S,
            )
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[unescape(name)] = (
                    master,
                    float(x) / self.units,
                    float(y) / self.units,
                    orient,
                )
            elif entry.strip().startswith("-"):
                master = entry.split()[2] if len(entry.split()) > 2 else "?"
                self.components[unescape(entry.split()[1])] = (master, None, None, None)
        self.pins = {}
        self.supply_pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                if name:
                    self.supply_pins[unescape(name.group(1))] = layer.group(1) if layer else None
                continue
            if name:
                self.pins[unescape(name.group(1))] = (
                    float(placed.group(1)) / self.units if placed else None,
                    float(placed.group(2)) / self.units if placed else None,
                    layer.group(1) if layer else None,
                )
        self.nets = {}
        self.wire_layers = set()
        for entry in self.section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            terms = [
                (unescape(inst), pin)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            ]
            self.nets[unescape(name.group(1))] = terms
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
        self.special_layers = set(
            re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", self.section(text, "SPECIALNETS"))
        )
        self.term_net = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.term_net[term] = net

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print("%s %-14s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1

    def run(self, name, function):
        try:
            function()
        except CheckError as error:
            self.report(name, False, str(error))
        except (KeyError, ValueError, AttributeError, IndexError) as error:
            self.report(name, False, "could not be checked: %r" % (error,))


def core_box(layout):
    if not layout.rows:
        raise CheckError("the DEF has no rows")
    llx = min(row[0] for row in layout.rows)
    lly = min(row[1] for row in layout.rows)
    urx = max(row[0] + row[2] for row in layout.rows)
    ury = max(row[1] for row in layout.rows) + 3.78
    return llx, lly, urx, ury


def placed(layout, name):
    master, x, y, orient = layout.components[name]
    if x is None:
        raise CheckError("%s is not placed" % name)
    return master, x, y, orient


def box_of(layout, sizes, name):
    master, x, y, orient = placed(layout, name)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_utilization(checker, layout, sizes):
    llx, lly, urx, ury = core_box(layout)
    core = (urx - llx) * (ury - lly)
    area = 0.0
    for master, *_ in layout.components.values():
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = sizes[master]
        area += width * height
    percent = 100.0 * area / core
    checker.report(
        "utilization",
        abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
        "%.2f%% of a %.0f um2 core (target %.0f +- %.0f)"
        % (percent, core, UTILIZATION_PCT, UTILIZATION_TOLERANCE),
    )


def check_aspect(checker, layout):
    llx, lly, urx, ury = core_box(layout)
    ratio = (ury - lly) / (urx - llx)
    checker.report(
        "aspect",
        abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE,
        "height / width = %.3f over %.2f x %.2f um (target %.1f, north-south)"
        % (ratio, urx - llx, ury - lly, ASPECT),
    )


def macros(layout, sizes, master=None):
    found = []
    for name, (cell, *_rest) in layout.components.items():
        if cell.startswith("RM_IHPSG13") or cell == master:
            found.append(name)
    return sorted(found)


def check_keepouts(checker, layout, sizes, halo):
    blocks = [box_of(layout, sizes, name) for name in macros(layout, sizes, "map_lane")]
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith("RM_") or master == "map_lane" or x is None:
            continue
        width, height = sizes[master]
        for bx1, by1, bx2, by2 in blocks:
            if x < bx2 + halo and x + width > bx1 - halo and y < by2 + halo and y + height > by1 - halo:
                intruders.append(name)
                break
    checker.report(
        "keep-outs",
        not intruders and blocks,
        "%d cells inside the %.1f um halo of %d macros%s"
        % (len(intruders), halo, len(blocks), (", such as " + intruders[0]) if intruders else ""),
    )


def pin_side(layout, x, y):
    llx, lly, urx, ury = layout.die
    if abs(y - ury) <= EDGE_TOLERANCE:
        return "north"
    if abs(y - lly) <= EDGE_TOLERANCE:
        return "south"
    if abs(x - llx) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - urx) <= EDGE_TOLERANCE:
        return "east"
    return "inside"


def check_pins(checker, layout):
    rules = PIN_SIDES[layout.design]
    wrong = []
    for name, (x, y, _layer) in sorted(layout.pins.items()):
        bus = re.sub(r"\[\d+\]$", "", name)
        expected = next(side for pattern, side in rules if glob_match(pattern, bus))
        actual = pin_side(layout, x, y) if x is not None else "unplaced"
        if actual != expected:
            wrong.append("%s %s, not %s" % (name, actual, expected))
    checker.report(
        "pin sides",
        not wrong and layout.pins,
        "%d pins, %d on a wrong edge%s"
        % (len(layout.pins), len(wrong), (": " + "; ".join(wrong[:5])) if wrong else ""),
    )


def check_partition_macros(checker, layout, sizes, settings):
    llx, lly, urx, ury = core_box(layout)
    roles = settings["sram_roles"]
    problems = []
    tops = []
    srams = macros(layout, sizes)
    if len(srams) != 4:
        problems.append("%d SRAMs, not 4" % len(srams))
    for index in range(0, len(roles), 3):
        role, pattern, orient = roles[index : index + 3]
        matches = [name for name in srams if glob_match(pattern, name)]
        if len(matches) != 1:
            problems.append("%s matches %d SRAMs" % (role, len(matches)))
            continue
        master, x, y, def_orient = placed(layout, matches[0])
        x1, y1, x2, y2 = box_of(layout, sizes, matches[0])
        if DEF_ORIENT.get(def_orient) != orient:
            problems.append("%s is %s, not %s" % (role, DEF_ORIENT.get(def_orient, def_orient), orient))
        if abs(x2 - urx) > 0.01:
            problems.append("%s ends %.2f um from the east core edge" % (role, urx - x2))
        tops.append((role, y2))
    if [role for role, _ in sorted(tops, key=lambda item: -item[1])] != [role for role, _ in tops]:
        problems.append("SRAMs are not stacked in the order " + " ".join(role for role, _ in tops))
    checker.report(
        "macros",
        not problems,
        "; ".join(problems) if problems else "4 SRAMs flush east, %s" % ", ".join(
            "%s %s" % (roles[index], roles[index + 2]) for index in range(0, len(roles), 3)
        ),
    )


def check_top_macros(checker, layout, sizes):
    problems = []
    lanes = sorted(
        (name for name, (master, *_rest) in layout.components.items() if master == "map_lane"),
        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)],
    )
    if len(lanes) != 4:
        problems.append("%d partitions, not 4" % len(lanes))
    boxes = [box_of(layout, sizes, name) for name in lanes]
    for name in lanes:
        if placed(layout, name)[3] != "N":
            problems.append("%s is not R0" % name)
    for (left, right, name) in zip(boxes, boxes[1:], lanes[1:]):
        gap = right[0] - left[2]
        if gap < 0 or gap > LANE_GAP_MAX + 0.01 or abs(right[1] - left[1]) > 0.01:
            problems.append("%s stands %.2f um from its west neighbour" % (name, gap))
    srams = macros(layout, sizes)
    for name in srams:
        if placed(layout, name)[3] != "FS":
            problems.append("%s does not face north" % name)
        if boxes and box_of(layout, sizes, name)[3] > min(box[1] for box in boxes):
            problems.append("%s is not in the south band" % name)
    if len(srams) != 2:
        problems.append("%d counter SRAMs, not 2" % len(srams))
    checker.report(
        "macros",
        not problems,
        "; ".join(problems) if problems else "4 partitions R0 in a row, lane 0 west, 2 SRAMs MX in the south band",
    )


def repeater_output(layout, inst, pin):
    """Output pin and inversion of a buffer, delay cell or inverter input."""
    if inst == "PIN" or pin != "A":
        return None
    master = layout.components[inst][0]
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "X", False
    if re.match(r"sg13g2_inv", master):
        return "Y", True
    return None


def behind_repeaters(layout, net):
    """Every pin that a net reaches through repeaters, with its inversion."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets[net]:
            repeater = repeater_output(layout, inst, pin)
            if repeater:
                pending.append((layout.term_net.get((inst, repeater[0])), inverted != repeater[1]))
            else:
                found.append((inst, pin, inverted))
    return found


def chain_loads(layout, net, scan_out):
    """SCD pins and the scan_out port behind a net."""
    loads = []
    for inst, pin, inverted in behind_repeaters(layout, net):
        if pin == "SCD" or (inst, pin) == ("PIN", scan_out):
            if inverted:
                raise CheckError("%s/%s is reached through an odd number of inverters" % (inst, pin))
            loads.append((inst, pin))
    return loads


def trace_chain(layout, scan_in, scan_out):
    """Follow SCD pins from a scan_in port to a scan_out port."""
    net = layout.term_net.get(("PIN", scan_in))
    if net is None:
        raise CheckError("%s is not connected" % scan_in)
    chain = []
    seen = set()
    while True:
        loads = chain_loads(layout, net, scan_out)
        if loads == [("PIN", scan_out)]:
            return chain
        if len(loads) != 1 or loads[0][0] in seen:
            raise CheckError(
                "%s breaks after %d flops, at %s" % (scan_in, len(chain), chain[-1] if chain else scan_in)
            )
        flop = loads[0][0]
        chain.append(flop)
        seen.add(flop)
        net = layout.term_net.get((flop, "Q"))


def check_chains(checker, layout, groups):
    flops = {name for name, (master, *_rest) in layout.components.items() if master.startswith("sg13g2_sdf")}
    stitched = set()
    details = []
    for label, indices in groups.items():
        lengths = []
        for index in indices:
            chain = trace_chain(layout, "scan_in[%d]" % index, "scan_out[%d]" % index)
            if stitched & set(chain):
                raise CheckError("scan_in[%d] shares flops with another chain" % index)
            stitched |= set(chain)
            lengths.append(len(chain))
        if max(lengths) - min(lengths) > 1:
            raise CheckError("%s chains are not balanced: %s" % (label, lengths))
        details.append("%s %s" % (label, "/".join(str(length) for length in lengths)))
    missing = flops - stitched
    if missing:
        raise CheckError("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    checker.report("scan chains", True, "%d flops, %s" % (len(stitched), ", ".join(details)))


def reaches(layout, net, target):
    """Whether a net reaches a pin in true polarity through repeaters."""
    return (target[0], target[1], False) in behind_repeaters(layout, net)


def check_partition_chain_ports(checker, layout):
    lanes = sorted(
        (name for name, (master, *_rest) in layout.components.items() if master == "map_lane"),
        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)],
    )
    joined = 0
    for index, lane in enumerate(lanes):
        for bit in range(CHAINS_PER_PARTITION):
            port = index * CHAINS_PER_PARTITION + bit
            if reaches(layout, layout.term_net.get(("PIN", "scan_in[%d]" % port)), (lane, "scan_in[%d]" % bit)):
                joined += 1
            if reaches(layout, layout.term_net.get((lane, "scan_out[%d]" % bit)), ("PIN", "scan_out[%d]" % port)):
                joined += 1
    expected = len(lanes) * CHAINS_PER_PARTITION * 2
    checker.report(
        "lane chains",
        joined == expected and lanes,
        "%d of %d partition scan pins reach their top ports" % (joined, expected),
    )


def check_layers(checker, layout, flow_script):
    limit = TOP_LAYER[layout.design]
    text = open(flow_script).read()
    match = re.search(r"set_routing_layers -signal (\S+)-(\S+)", text)
    problems = []
    if not match:
        problems.append("the flow sets no signal layers")
    elif match.group(2) != limit:
        problems.append("the flow routes signals up to %s" % match.group(2))
    used = {layer for _x, _y, layer in layout.pins.values() if layer} | layout.wire_layers
    above = [layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)]
    if above:
        problems.append("signal shapes on " + " ".join(sorted(above)))
    wrong_supply = sorted(name for name, layer in layout.supply_pins.items() if layer != limit)
    if wrong_supply or not layout.supply_pins:
        problems.append("supply pins not on %s: %s" % (limit, " ".join(wrong_supply) or "none found"))
    if max(layout.special_layers, key=LAYER_ORDER.index, default=None) != limit:
        problems.append(
            "supply straps reach %s" % max(layout.special_layers, key=LAYER_ORDER.index, default="nothing")
        )
    checker.report(
        "layers",
        not problems,
        "; ".join(problems) if problems else "signals and supply up to %s" % limit,
    )


def check_settings(checker, design, settings):
    problems = []
    if design == "map_lane":
        if abs(float(settings["utilization"]) - UTILIZATION_PCT / 100) > 1e-9:
            problems.append("utilization is set to %s" % settings["utilization"])
        if abs(float(settings["aspect"]) - ASPECT) > 1e-9:
            problems.append("aspect is set to %s" % settings["aspect"])
        if int(settings["scan_chain_count"]) != CHAINS_PER_PARTITION:
            problems.append("%s scan chains are set" % settings["scan_chain_count"])
    else:
        if float(settings["lane_gap"]) > LANE_GAP_MAX:
            problems.append("channels of %s um" % settings["lane_gap"])
    if float(settings["macro_halo"]) <= 0:
        problems.append("no macro halo")
    checker.report("settings", not problems, "; ".join(problems) if problems else "targets as set in the flow")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--only", help="comma-separated checks: settings,utilization,aspect,keepouts,pins,macros,chains,layers")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"
    )
    lefs = [
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    ] + args.lef
    print("reading %s" % args.def_file, flush=True)
    layout = Def(args.def_file)
    if layout.design not in PIN_SIDES:
        print("FAIL design        %s is not a level of this flow" % layout.design)
        return 1
    sizes = read_lef_sizes(lefs)
    settings = read_settings(os.path.join(ROOT, "flow", layout.design, "settings.tcl"))
    flow_script = os.path.join(ROOT, "flow", layout.design, "4_place.tcl")
    only = set(args.only.split(",")) if args.only else None
    print(
        "%s: %d components, %d pins, %d nets" % (layout.design, len(layout.components), len(layout.pins), len(layout.nets)),
        flush=True,
    )

    checker = Checker()
    partition = layout.design == "map_lane"
    checks = [
        ("settings", lambda: check_settings(checker, layout.design, settings)),
        ("utilization", lambda: check_utilization(checker, layout, sizes) if partition else None),
        ("aspect", lambda: check_aspect(checker, layout) if partition else None),
        ("keepouts", lambda: check_keepouts(checker, layout, sizes, float(settings["macro_halo"]))),
        ("pins", lambda: check_pins(checker, layout)),
        (
            "macros",
            lambda: check_partition_macros(checker, layout, sizes, settings)
            if partition
            else check_top_macros(checker, layout, sizes),
        ),
        (
            "chains",
            lambda: check_chains(checker, layout, {"clk_core": list(range(CHAINS_PER_PARTITION))})
            if partition
            else (check_chains(checker, layout, TOP_CHAINS), check_partition_chain_ports(checker, layout)),
        ),
        ("layers", lambda: check_layers(checker, layout, flow_script)),
    ]
    ran = 0
    for name, function in checks:
        if only is None or name in only:
            checker.run(name, function)
            ran += 1
    if only and ran != len(only):
        print("FAIL arguments     unknown check in --only %s" % args.only)
        return 1
    print("%s: %d failed" % (layout.design, checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
