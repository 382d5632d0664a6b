#!/usr/bin/env python3
"""A synthesized netlist moved onto the updated kit."""

import argparse
import re
import sys


def log(message):
    print(f"synth_on_kit: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist on the installed kit")
    parser.add_argument("--banned", required=True, help="the kit update's list of banned cells")
    parser.add_argument("--map", action="append", default=[], metavar="OLD=NEW",
                        help="a banned cell and the cell with the same pins that replaces it")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        banned = set(open(args.banned).read().split())
        text = open(args.netlist).read()
    except OSError as error:
        log(f"FAIL: not run: {error}")
        return 2
    replacements = dict(item.split("=", 1) for item in args.map)
    for old, new in replacements.items():
        if old not in banned or new in banned:
            log(f"FAIL: {old}={new} does not replace a banned cell by an allowed one")
            return 2

    # swap the mapped cells, then look for any banned cell left
    counts = {}
    for old, new in replacements.items():
        text, counts[old] = re.subn(rf"^(\s*){re.escape(old)}(\s)", rf"\g<1>{new}\g<2>", text, flags=re.M)
        log(f"{counts[old]} instances of {old} become {new}")
    left = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s", text, re.M):
        if match.group(1) in banned:
            left[match.group(1)] = left.get(match.group(1), 0) + 1
    if left:
        for name, count in sorted(left.items()):
            log(f"FAIL: {count} instances of {name} have no replacement")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
