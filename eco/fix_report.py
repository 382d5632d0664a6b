#!/usr/bin/env python3
"""Figures of both levels before and after the functional ECO."""

import argparse
import os
import re
import sys

LEVELS = ("map_lane", "asarum_map")
MODES = ("func", "shift")


def log(message):
    print(f"fix_report: {message}", flush=True)


class MissingFigure(Exception):
    pass


def read_figures(path):
    """'name value' lines of a figures file."""
    if not os.path.isfile(path):
        raise MissingFigure(f"{path} is missing")
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if len(words) == 2:
                figures[words[0]] = words[1].strip()
    return figures


def hold_share(path):
    """Hold buffers, their area and share from the hold-buffer check's summary line."""
    if not os.path.isfile(path):
        raise MissingFigure(f"{path} is missing")
    text = open(path).read()
    match = re.search(r": (\d+) hold buffers, (\d+) um2 of (\d+) um2 in (\d+) standard cells: ([0-9.]+)%", text)
    if not match:
        raise MissingFigure(f"{path} has no summary line")
    return match.groups()


def table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    lines = []
    for number, row in enumerate(rows):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def level_rows(build, report, level):
    rows = [("figure", "kit update", "fix", "change")]

    def add(name, before, after, unit=""):
        try:
            change = f"{float(after) - float(before):+.3f}".rstrip("0").rstrip(".")
        except ValueError:
            change = ""
        rows.append((name, f"{before}{unit}", f"{after}{unit}", change))

    states = {}
    for state in ("eco", "fix"):
        figures = read_figures(os.path.join(build, level, state, "8_finish.figures"))
        for mode in MODES:
            figures.update(read_figures(os.path.join(report, level, state, f"mode_{mode}.figures")))
        figures["hold"] = hold_share(os.path.join(report, level, state, "hold_share.txt"))
        drc = None
        for stage in ("7_eco", "6_route"):
            path = os.path.join(build, level, state, f"{stage}.figures")
            if os.path.isfile(path) and "drc" in read_figures(path):
                drc = read_figures(path)["drc"]
                break
        if drc is None:
            raise MissingFigure(f"no router violation count for {level} {state}")
        figures["drc"] = drc
        states[state] = figures

    before, after = states["eco"], states["fix"]
    add("standard cells", before["cells"], after["cells"])
    add("cell area (um2)", before["cell_area_um2"], after["cell_area_um2"])
    add("utilization (%)", before["utilization_pct"], after["utilization_pct"])
    for mode in MODES:
        for check in ("setup", "hold"):
            for corner in ("slow", "fast"):
                key = f"{mode}_{check}_{corner}_ns"
                add(f"{mode} {check} WNS, {corner} (ns)", before[key], after[key])
    add("hold buffers", before["hold"][0], after["hold"][0])
    add("hold buffer share (%)", before["hold"][4], after["hold"][4])
    add("router violations", before["drc"], after["drc"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--report", required=True, help="the folder of the report's runs")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    sections = []
    try:
        for level in LEVELS:
            sections.append(f"{level}\n\n{table(level_rows(args.build, args.report, level))}")
            diff = read_figures(os.path.join(args.report, level, "diff.figures"))
            rows = [("change against the kit update", "count")] + [(name.replace("_", " "), value)
                                                                  for name, value in diff.items()]
            sections.append(table(rows))

        patch = read_figures(os.path.join(args.build, "map_lane", "fix", "5_patch.figures"))
        rows = [("patch stage", "count")] + [(name.replace("_", " "), value) for name, value in patch.items()]
        sections.append("map_lane patch\n\n" + table(rows))
        with open(os.path.join(args.build, "map_lane", "fix", "patch.txt")) as handle:
            cones = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        sections.append("changed registers\n\n" + table([tuple(row) for row in cones]))
        with open(os.path.join(args.build, "map_lane", "fix", "spares.txt")) as handle:
            spares = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        sections.append("spare groups\n\n" + table([tuple(row) for row in spares]))
    except (OSError, MissingFigure, KeyError) as error:
        log(f"FAIL: {error}")
        return 2

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(sections) + "\n")
    print("\n\n".join(sections), flush=True)
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
