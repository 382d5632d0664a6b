#!/usr/bin/env python3
"""Targets that the sign-off command does not measure."""

import argparse
import contextlib
import glob
import hashlib
import io
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402

LANE_COUNT = 4
CHANNEL_MAX_UM = 40.0
LATENCY_MAX_CYCLES = 12
# The share of the period that the port budgets allow for the difference
# between the top's and the partition's clock arrival.
PORT_SKEW_MAX_NS = 0.30
IR_DROP_MAX_PCT = 2.5
LAYER_LIMITS = {"map_lane": "TopMetal1", "asarum_map": "TopMetal2"}
FLAT_RUNS = ["func_slow", "func_fast"]


def log(message):
    print(f"check_targets: {message}", flush=True)


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, figure, limit, detail=""):
        verdict = "PASS" if passed else "FAIL"
        line = f"{verdict} {name:<22} {figure} (limit {limit})"
        if detail:
            line += f" {detail}"
        print(line, flush=True)
        if not passed:
            self.failures += 1

    def info(self, name, figure, detail=""):
        print(f"INFO {name:<22} {figure} {detail}".rstrip(), flush=True)


class FloorplanChecker(check_floorplan.Checker):
    """The floorplan check's items, kept instead of printed."""

    def __init__(self):
        super().__init__()
        self.items = []

    def report(self, name, passed, detail):
        self.items.append((name, bool(passed), detail))


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


def floorplan_item(def_file, only):
    """Run the floorplan check on one item and return its verdict and text."""
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--only", only, def_file]
    log("running " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        match = re.match(r"^(PASS|FAIL) (\S+)\s+(.*)$", line)
        if match and match.group(2) == only:
            return match.group(1) == "PASS", match.group(3)
    raise CheckError(f"the floorplan check gave no {only} line: {result.stdout.strip()[-200:]} {result.stderr.strip()[-200:]}")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(path, cache):
    if path not in cache:
        log(f"reading {path}")
        cache[path] = check_floorplan.Def(need_file(path))
    return cache[path]


def lef_sizes(extra):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"
    )
    paths = [
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
        need_file(extra),
    ]
    return check_floorplan.read_lef_sizes([need_file(path) for path in paths])


# partition utilization, placed and routed
def check_utilization(results, args, _cache):
    passed, text = floorplan_item(need_file(args.lane_placed), "utilization")
    figure = text.split()[0]
    results.report("utilization", passed, figure + " placed", "52% +- 1", f"{args.lane_placed}: {text}")
    if args.lane_routed:
        _passed, text = floorplan_item(need_file(args.lane_routed), "utilization")
        results.info("utilization routed", text.split()[0], f"{args.lane_routed}, fill excluded")


# partition outline
def check_outline(results, args, cache):
    passed, text = floorplan_item(need_file(args.lane_placed), "aspect")
    layout = read_layout(args.lane_routed or args.lane_placed, cache)
    llx, lly, urx, ury = layout.die
    width, height = urx - llx, ury - lly
    north_south = height > width
    core = re.search(r"= ([0-9.]+) over ([0-9.]+) x ([0-9.]+)", text)
    if not core:
        raise CheckError(f"the floorplan check's aspect line can't be read: {text}")
    results.report(
        "outline",
        passed and north_south,
        f"core 1:{core.group(1)} ({core.group(2)} x {core.group(3)} um), die 1:{height / width:.3f}",
        "1:1.4, long side north-south",
        "" if north_south else "the long side runs east-west",
    )


# channels between the partitions of the top
def check_channels(results, args, cache):
    layout = read_layout(args.top_routed, cache)
    sizes = lef_sizes(args.lane_lef)
    lanes = sorted(
        (name for name, (master, *_rest) in layout.components.items() if master == "map_lane"),
        key=lambda name: check_floorplan.placed(layout, name)[1],
    )
    if len(lanes) != LANE_COUNT:
        raise CheckError(f"{len(lanes)} map_lane instances in {args.top_routed}, not {LANE_COUNT}")
    boxes = [check_floorplan.box_of(layout, sizes, name) for name in lanes]
    gaps = []
    problems = []
    for (left, right, name, west) in zip(boxes, boxes[1:], lanes[1:], lanes):
        gap = right[0] - left[2]
        gaps.append(gap)
        if right[1] > left[3] or left[1] > right[3]:
            problems.append(f"{name} does not face {west}")
        if gap < 0:
            problems.append(f"{name} overlaps {west}")
    widest = max(gaps)
    results.report(
        "channels",
        widest <= CHANNEL_MAX_UM + 0.005 and not problems,
        f"{widest:.2f} um",
        f"{CHANNEL_MAX_UM:.0f} um",
        f"{' '.join(lanes)} from west: " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um"
        + ("; " + "; ".join(problems) if problems else ""),
    )


# routing layers of both levels
def check_layers(results, args, cache):
    for design, path in (("map_lane", args.lane_routed), ("asarum_map", args.top_routed)):
        layout = read_layout(path, cache)
        if layout.design != design:
            raise CheckError(f"{path} holds {layout.design}, not {design}")
        checker = FloorplanChecker()
        flow_script = os.path.join(ROOT, "flow", design, "4_place.tcl")
        with contextlib.redirect_stdout(io.StringIO()):
            checker.run("layers", lambda: check_floorplan.check_layers(checker, layout, flow_script))
        name, passed, detail = checker.items[0]
        order = check_floorplan.LAYER_ORDER
        signal = sorted(layout.wire_layers, key=order.index)
        supply = sorted(layout.special_layers, key=order.index)
        if not signal:
            passed, detail = False, "the DEF has no routed wires"
        results.report(
            f"layers {design}",
            passed,
            f"signals on {' '.join(signal) or 'nothing'}, supply on {' '.join(supply) or 'nothing'}",
            f"Metal1 to {LAYER_LIMITS[design]}",
            f"{path}: {detail}",
        )


# pass-through latency from the testbench
def check_latency(results, args, _cache):
    reports = args.bench_report or [
        os.path.join(args.signoff, "asarum_map" + args.run_suffix, "report.json"),
        os.path.join(args.signoff, "asarum_map.bench", "report.json"),
        os.path.join(args.signoff, "map_lane" + args.run_suffix, "report.json"),
        os.path.join(args.signoff, "map_lane.bench", "report.json"),
    ]
    for path in reports:
        if not os.path.isfile(path):
            continue
        figures = json.load(open(path)).get("figures", {})
        if "bench_pass_latency_cycles" not in figures:
            log(f"{path} has no bench figures")
            continue
        # The bench must have run on the sources as they stand.
        changed = [
            name
            for name, digest in json.load(open(path)).get("inputs", {}).items()
            if re.match(r"^(rtl/|tb/|designs/|design\.json)", name)
            and (not os.path.isfile(os.path.join(ROOT, name)) or file_digest(os.path.join(ROOT, name)) != digest)
        ]
        low = figures.get("bench_min_pass_latency_cycles")
        high = figures.get("bench_max_pass_latency_cycles")
        if low is None or high is None:
            raise CheckError(f"{path} gives no lowest and highest latency")
        folder = os.path.dirname(path)
        logs = sorted(glob.glob(os.path.join(folder, "bench", "run.*.log")))
        seen = set()
        unequal = []
        for bench_log in logs:
            text = open(bench_log, errors="replace").read()
            seen.update(int(value) for value in re.findall(r"^FIGURE pass_latency_cycles (\d+)", text, re.M))
            if re.search(r"latency other than", text):
                unequal.append(os.path.basename(bench_log))
        if not seen:
            raise CheckError(f"no FIGURE pass_latency_cycles line in the bench logs under {folder}")
        highest = max([high] + list(seen))
        equal = low == high and len(seen) == 1 and not unequal
        results.report(
            "pass latency",
            equal and highest <= LATENCY_MAX_CYCLES and not changed,
            f"{low:g} to {high:g} cycles",
            f"{LATENCY_MAX_CYCLES} cycles, equal for every byte",
            f"{path}, logs {' '.join(sorted(str(value) for value in seen))}"
            + (f"; unequal bytes in {' '.join(unequal)}" if unequal else "")
            + (f"; the bench ran on other sources: {len(changed)} files differ, such as {changed[0]}" if changed else ""),
        )
        return
    raise CheckError("not run: no sign-off report with bench_pass_latency_cycles among " + " ".join(reports))


def read_flat_figures(folder):
    path = os.path.join(folder, "figures.txt")
    if not os.path.isfile(path):
        raise CheckError(f"not run: {path} is missing (tests/flat_timing.sh)")
    figures = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    return figures


# clock skew and insertion at the partition ports, across the levels
def check_port_clocks(results, args, _cache):
    # The flat timing must have read the layouts checked here.
    inputs = os.path.join(args.flat, "inputs.sha256")
    if not os.path.isfile(inputs):
        raise CheckError(f"not run: {inputs} is missing (tests/flat_timing.sh)")
    timed = {line.split()[0] for line in open(inputs) if line.split() and line.split()[-1].endswith("final.def")}
    checked = {file_digest(need_file(path)) for path in (args.lane_routed, args.top_routed)}
    if timed != checked:
        raise CheckError(f"the flat timing in {args.flat} read other layouts than {args.lane_routed} and {args.top_routed}")
    for run in FLAT_RUNS:
        figures = read_flat_figures(os.path.join(args.flat, run))
        lanes = sorted({key.split("_")[-2] for key in figures if key.startswith("port_path_skew_") and key.endswith("_ns")})
        if len(lanes) != LANE_COUNT:
            raise CheckError(f"{run}: port skew of {len(lanes)} partitions, not {LANE_COUNT}")
        worst = max(lanes, key=lambda lane: abs(float(figures[f"port_path_skew_u_{lane}_ns"])))
        details = []
        for lane in lanes:
            prefix = f"u_{lane}"
            entry = float(figures[f"clock_pin_arrival_{prefix}_ns"])
            top = float(figures[f"port_clock_mean_{prefix}_top_ns"])
            inside = float(figures[f"port_clock_mean_{prefix}_partition_ns"])
            low = min(float(figures[f"port_clock_min_{prefix}_{side}_ns"]) for side in ("top", "partition"))
            high = max(float(figures[f"port_clock_max_{prefix}_{side}_ns"]) for side in ("top", "partition"))
            details.append(
                f"{prefix}: pin {entry:.3f}, insertion {inside - entry:.3f}, "
                f"registers top {top:.3f} partition {inside:.3f}, spread {high - low:.3f}"
            )
        skew = float(figures[f"port_path_skew_u_{worst}_ns"])
        through = figures[f"port_path_skew_u_{worst}_through"]
        results.report(
            f"port skew {run.split('_')[1]}",
            abs(skew) <= PORT_SKEW_MAX_NS,
            f"{skew:+.3f} ns through {through}",
            f"{PORT_SKEW_MAX_NS:.2f} ns",
            f"{os.path.join(args.flat, run)}: capture minus launch clock; " + "; ".join(details) + " (ns)",
        )


# IR drop shared between the levels
def check_ir_drop(results, args, _cache):
    shares = {}
    for design in ("map_lane", "asarum_map"):
        path = need_file(os.path.join(args.limits, f"{design}.limits.toml"))
        limits = tomllib.load(open(path, "rb")).get("limits", {})
        if "ir_drop_pct" not in limits:
            raise CheckError(f"{path} sets no [limits] ir_drop_pct")
        shares[design] = float(limits["ir_drop_pct"])
    total_share = sum(shares.values())
    results.report(
        "ir drop split",
        total_share <= IR_DROP_MAX_PCT + 1e-9,
        f"partition {shares['map_lane']:g}% + top {shares['asarum_map']:g}% = {total_share:g}%",
        f"{IR_DROP_MAX_PCT:g}% per rail",
    )
    drops = {}
    missing = []
    layouts = {"map_lane": args.lane_routed, "asarum_map": args.top_routed}
    for design in ("map_lane", "asarum_map"):
        path = os.path.join(args.signoff, design + args.run_suffix, "report.json")
        if not os.path.isfile(path):
            missing.append(f"{design} not run ({path} is missing)")
            continue
        report = json.load(open(path))
        # Take the drop only from a run on the layout checked here.
        layout = os.path.normpath(layouts[design] or f"{design}/final.def")
        judged = [digest for name, digest in report.get("inputs", {}).items()
                  if os.path.normpath(name).endswith(layout)]
        if not judged:
            missing.append(f"{design}: {path} names no layout {layout}")
            continue
        if layouts[design] and os.path.isfile(layouts[design]) and judged[0] != file_digest(layouts[design]):
            missing.append(f"{design}: {path} judged another layout than {layouts[design]}")
            continue
        figures = report.get("figures", {})
        values = [value for key, value in figures.items() if re.match(r"^ir_drop(_.*)?_pct$", key)]
        if not values:
            missing.append(f"{design} not run (no ir_drop_pct in {path})")
            continue
        drops[design] = max(values)
    if missing:
        results.report("ir drop", False, "not run", f"{IR_DROP_MAX_PCT:g}% per rail", "; ".join(missing))
        return
    total = drops["map_lane"] + drops["asarum_map"]
    results.report(
        "ir drop",
        total <= IR_DROP_MAX_PCT and all(drops[design] <= shares[design] for design in drops),
        f"partition {drops['map_lane']:.3f}% + top {drops['asarum_map']:.3f}% = {total:.3f}%",
        f"{shares['map_lane']:g}% and {shares['asarum_map']:g}%, {IR_DROP_MAX_PCT:g}% together",
    )


CHECKS = [
    ("utilization", check_utilization),
    ("outline", check_outline),
    ("channels", check_channels),
    ("layers", check_layers),
    ("latency", check_latency),
    ("port-clocks", check_port_clocks),
    ("ir-drop", check_ir_drop),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-placed", default="build/map_lane/4_place.def")
    parser.add_argument("--lane-routed", default="build/map_lane/final.def")
    parser.add_argument("--top-routed", default="build/asarum_map/final.def")
    parser.add_argument("--lane-lef", default="build/map_lane/views/map_lane.lef")
    parser.add_argument("--flat", default="build/flat", help="folder of tests/flat_timing.sh")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--limits", default="signoff", help="folder of the limits files")
    parser.add_argument("--run-suffix", default="", help="ending of the sign-off runs' names, _eco for the kit update")
    parser.add_argument("--bench-report", action="append", help="report.json with the bench figures")
    parser.add_argument("--only", help="comma-separated: " + ",".join(name for name, _ in CHECKS))
    args = parser.parse_args()

    only = set(args.only.split(",")) if args.only else None
    if only and only - {name for name, _ in CHECKS}:
        print(f"FAIL arguments              unknown check in --only {args.only}")
        return 2
    results = Results()
    cache = {}
    for name, function in CHECKS:
        if only and name not in only:
            continue
        log(f"checking {name}")
        try:
            function(results, args, cache)
        except CheckError as error:
            results.report(name, False, "not measured", "-", str(error))
        except (OSError, KeyError, ValueError, IndexError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            results.report(name, False, "not measured", "-", f"could not be read: {error!r}")
    log(f"{results.failures} failed")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
