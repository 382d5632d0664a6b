#!/usr/bin/env python3
"""Cells and wires that differ between two DEFs of one level."""

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def log(message):
    print(f"layout_diff: {message}", flush=True)


def read_def(path):
    """Components as name -> (master, place), nets as name -> (pins, wire pieces)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                components[words[1]] = (words[2], place.groups() if place else None)
            else:
                name = text.split()[1]
                head, _, routing = text.partition("+ ROUTED")
                pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
                routing = routing.split(" + ")[0].rstrip(" ;")
                pieces = frozenset(piece.strip() for piece in routing.split(" NEW ") if piece.strip())
                nets[name] = (pins, pieces)
    if not components or not nets:
        raise ValueError(f"{path} has no COMPONENTS or NETS")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--figures", required=True, help="counts, one 'name value' a line")
    parser.add_argument("--list", required=True, help="the cells and nets that differ")
    args = parser.parse_args()

    try:
        log(f"reading {args.before}")
        before_cells, before_nets = read_def(args.before)
        log(f"reading {args.after}")
        after_cells, after_nets = read_def(args.after)
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 2

    # cells, fill left out
    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    before_logic = logic(before_cells)
    after_logic = logic(after_cells)
    added = sorted(set(after_logic) - set(before_logic))
    removed = sorted(set(before_logic) - set(after_logic))
    kept = sorted(set(after_logic) & set(before_logic))
    resized = [name for name in kept if before_logic[name][0] != after_logic[name][0]]
    moved = [name for name in kept if before_logic[name][1] != after_logic[name][1]]

    # nets
    new_nets = sorted(set(after_nets) - set(before_nets))
    gone_nets = sorted(set(before_nets) - set(after_nets))
    common = sorted(set(after_nets) & set(before_nets))
    reconnected = [name for name in common if before_nets[name][0] != after_nets[name][0]]
    rewired = [name for name in common if before_nets[name][1] != after_nets[name][1]]
    untouched_rewired = [name for name in rewired if name not in set(reconnected)]

    figures = {
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_added": len(new_nets),
        "nets_removed": len(gone_nets),
        "nets_reconnected": len(reconnected),
        "nets_rewired": len(rewired),
        "nets_rewired_unchanged_pins": len(untouched_rewired),
    }
    with open(args.figures, "w") as handle:
        for name, value in figures.items():
            handle.write(f"{name} {value}\n")
            log(f"{name} {value}")
    with open(args.list, "w") as handle:
        for title, names in (("added cell", added), ("removed cell", removed), ("resized cell", resized),
                             ("moved cell", moved), ("added net", new_nets), ("removed net", gone_nets),
                             ("reconnected net", reconnected), ("rewired net, same pins", untouched_rewired)):
            for name in names:
                handle.write(f"{title}\t{name}\n")
    log(f"wrote {args.figures} and {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
