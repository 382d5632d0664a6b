#!/usr/bin/env python3
"""Macros of a kit-update layout against the frozen layout."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def  # noqa: E402

# SRAMs and hardened partitions
MACRO_PREFIXES = ("RM_IHPSG13_", "map_lane")


def log(message):
    print(f"check_macro_places: {message}", flush=True)


def macros(layout):
    return {
        name: entry
        for name, entry in layout.components.items()
        if entry[0].startswith(MACRO_PREFIXES)
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("updated", help="DEF of the kit-update layout")
    args = parser.parse_args()

    for path in (args.frozen, args.updated):
        if not os.path.exists(path):
            print(f"FAIL macro_places  not run: {path} does not exist")
            return 1
    log(f"reading {args.frozen} and {args.updated}")
    frozen = macros(Def(args.frozen))
    updated = macros(Def(args.updated))
    if not frozen:
        print(f"FAIL macro_places  no macro found in {args.frozen}")
        return 1

    # compare name, master, place and orientation
    failures = 0
    for name in sorted(frozen.keys() | updated.keys()):
        before = frozen.get(name)
        after = updated.get(name)
        if before != after:
            failures += 1
            log(f"{name}: frozen {before}, now {after}")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} macro_places  {len(frozen) - failures} of {len(frozen)} macros in their frozen place")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
