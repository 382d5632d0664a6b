#!/usr/bin/env python3
"""Whether two LEF abstracts of a partition have the same outline and pins."""

import argparse
import re
import sys


def log(message):
    print(f"same_abstract: {message}", flush=True)


def read_lef(path):
    """Size, class and pins of the one macro of a LEF, and its obstructions."""
    macro = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path} holds more than one macro")
                macro = {"name": words[1]}
            elif macro is None:
                continue
            elif words[0] in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY") and pin is None and not in_obstruction:
                macro[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("DIRECTION", "USE", "SHAPE") and pin is not None:
                pins[pin].append(" ".join(words))
            elif words[0] in ("RECT", "POLYGON"):
                shape = f"{layer} {' '.join(words)}"
                (pins[pin] if pin is not None else obstructions).append(shape)
    if macro is None:
        raise ValueError(f"{path} holds no macro")
    return macro, {name: sorted(shapes) for name, shapes in pins.items()}, sorted(obstructions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("fixed")
    parser.add_argument("-o", "--out", required=True, help="the verdict, for the top's stage")
    args = parser.parse_args()

    try:
        released = read_lef(args.released)
        fixed = read_lef(args.fixed)
    except (OSError, ValueError) as error:
        log(f"FAIL: {error}")
        return 2

    faults = []
    for key in sorted(set(released[0]) | set(fixed[0])):
        if released[0].get(key) != fixed[0].get(key):
            faults.append(f"{key} {released[0].get(key)} against {fixed[0].get(key)}")
    for name in sorted(set(released[1]) | set(fixed[1])):
        if name not in fixed[1]:
            faults.append(f"pin {name} is gone")
        elif name not in released[1]:
            faults.append(f"pin {name} is new")
        elif released[1][name] != fixed[1][name]:
            faults.append(f"pin {name} changed")
    for fault in faults:
        log(f"FAIL: {fault}")
    if faults:
        return 1

    obstructions = "the same" if released[2] == fixed[2] else "changed"
    verdict = (f"{fixed[0]['name']}: outline {fixed[0].get('SIZE')}, {len(fixed[1])} pins the same, "
               f"obstructions {obstructions}")
    with open(args.out, "w") as handle:
        handle.write(verdict + "\n")
    log(verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
