#!/usr/bin/env python3
"""Share of hold buffers in the standard-cell area of a level."""

import argparse
import os
import re
import sys

LIMIT_PCT = 10.0

# Hold repair names each cell it inserts hold followed by a number, as
# flow/reports.tcl counts them.
HOLD_NAME = re.compile(r"^hold[0-9]+$")
KIT_CELL = re.compile(r"^sg13g2_")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri"}


def log(message):
    print(f"hold_buffers: {message}", flush=True)


def default_lef():
    """The cell LEF that flow/kit.tcl reads."""
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    if not platform:
        return None
    return os.path.join(platform, "lef", "sg13g2_stdcell.lef")


def read_lef(path):
    """Class and area of each macro of a LEF."""
    cells = {}
    name, kind, area = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, kind, area = words[1], "", None
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                area = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                cells[name] = (kind, area)
                name = None
    return cells


def read_def(path):
    """Instance names and masters from a DEF's COMPONENTS."""
    instances = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                inside = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif inside and stripped.startswith("-"):
                words = stripped.split()
                if len(words) >= 3:
                    instances.append((words[1], words[2]))
    return instances


def read_verilog(path):
    """Instance names and masters from a flat gate netlist."""
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = statement.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                name = match.group(2)
                instances.append((name[1:] if name.startswith("\\") else name, match.group(1)))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a level's final DEF, or its gate netlist (.v)")
    parser.add_argument("--lef", action="append", help="cell LEF; the flow's by default")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--allow-none", action="store_true",
                        help="pass a level that has no hold buffer at all")
    arguments = parser.parse_args()

    lefs = arguments.lef or [default_lef()]
    for path in [arguments.layout] + lefs:
        if not path or not os.path.isfile(path):
            log(f"FAIL: {path or 'the cell LEF (FLOW_HOME or PLATFORM_DIR is not set)'} is missing")
            return 2

    # Read the cells' classes and sizes, then the level's instances.
    cells = {}
    for path in lefs:
        log(f"reading cell sizes from {path}")
        cells.update(read_lef(path))
    log(f"reading instances from {arguments.layout}")
    if arguments.layout.endswith((".v", ".v.gz")):
        instances = read_verilog(arguments.layout)
    else:
        instances = read_def(arguments.layout)
    if not instances:
        log(f"FAIL: no instance found in {arguments.layout}")
        return 2

    # Add up the standard-cell area and the hold buffers' part of it.
    total = hold = 0.0
    count = hold_count = fill = 0
    unknown, macros, hold_masters = {}, {}, {}
    for name, master in instances:
        if master not in cells:
            if KIT_CELL.match(master):
                unknown[master] = unknown.get(master, 0) + 1
            else:
                macros[master] = macros.get(master, 0) + 1
            continue
        kind, area = cells[master]
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            macros[master] = macros.get(master, 0) + 1
            continue
        if kind == "CORE SPACER":
            fill += 1
            continue
        if area is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        total += area
        count += 1
        if HOLD_NAME.match(name):
            hold += area
            hold_count += 1
            hold_masters[master] = hold_masters.get(master, 0) + 1
    if unknown:
        names = ", ".join(f"{master} ({number})" for master, number in sorted(unknown.items()))
        log(f"FAIL: no size for kit cells {names}")
        return 2
    if total == 0:
        log("FAIL: no standard cell found")
        return 2
    if macros:
        log("left out as macros or partitions: "
            + ", ".join(f"{master} x{number}" for master, number in sorted(macros.items())))
    log(f"left out as fill: {fill} cells")
    for master, number in sorted(hold_masters.items()):
        log(f"  {number} hold buffers are {master}")

    share = 100.0 * hold / total
    print(f"{arguments.layout}: {hold_count} hold buffers, {hold:.0f} um2 of {total:.0f} um2 "
          f"in {count} standard cells: {share:.2f}% (limit {arguments.limit:.0f}%)", flush=True)
    if hold_count == 0 and not arguments.allow_none:
        log("FAIL: no cell is named hold<N>: the file comes before hold repair, "
            "or the repair named its cells otherwise (--allow-none passes such a level)")
        return 3
    if share > arguments.limit:
        log(f"FAIL: hold buffers take {share:.2f}%, above the {arguments.limit:.0f}% limit")
        return 1
    log("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
