#!/usr/bin/env python3
"""Reset-domain crossings of the RTL."""

import argparse
import fnmatch
import json
import os
import subprocess
import sys
import time

YOSYS_TIMEOUT_S = 300

# Port lists only, so that the kit's cells elaborate as black boxes.
BLACK_BOXES = """\
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR,
    input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
    input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
    input A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
    input [63:0] A_BIST_BM);
endmodule
"""

FIRST_STAGE_MARK = "reset_check_first_stage"

# clock, asynchronous and synchronous pins of each storage cell type
REGISTER_PINS = {
    "$dff": ("CLK", [], ["D"]),
    "$dffe": ("CLK", [], ["D", "EN"]),
    "$sdff": ("CLK", [], ["D", "SRST"]),
    "$sdffe": ("CLK", [], ["D", "EN", "SRST"]),
    "$sdffce": ("CLK", [], ["D", "EN", "SRST"]),
    "$adff": ("CLK", ["ARST"], ["D"]),
    "$adffe": ("CLK", ["ARST"], ["D", "EN"]),
    "$aldff": ("CLK", ["ALOAD", "AD"], ["D"]),
    "$aldffe": ("CLK", ["ALOAD", "AD"], ["D", "EN"]),
    "$dffsr": ("CLK", ["SET", "CLR"], ["D"]),
    "$dffsre": ("CLK", ["SET", "CLR"], ["D", "EN"]),
    "$dlatch": ("EN", [], ["D"]),
    "$adlatch": ("EN", ["ARST"], ["D"]),
    "$dlatchsr": ("EN", ["SET", "CLR"], ["D"]),
}

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor"}
CLOCK_BUFFERS = {"$not", "$pos", "$buf"}
SINKS = {"$memwr_v2", "$memwr", "$scopeinfo", "$assert", "$assume", "$cover",
         "$check", "$print", "$meminit_v2", "$meminit"}


class CannotJudge(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def say(text):
    print(f"reset_crossings: {text}", flush=True)


def show_set(ports):
    return "{" + ", ".join(sorted(ports)) + "}" if ports else "{}"


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    # Take each path from the design file's folder, or else from the
    # repository's root, from which the sign-off reads the files of designs/.
    folder = os.path.dirname(os.path.abspath(path))
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    files = []
    for name in design["files"]:
        local = os.path.join(folder, name)
        files.append(local if os.path.exists(local) else os.path.join(root, name))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [more["port"] for more in design.get("more_resets", [])]
    return design["top"], files, clocks, resets


def read_allow_list(path):
    entries = []
    if not path:
        return entries
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise CannotJudge(f"{path}:{number}: an entry needs F and G patterns and a reason")
            entries.append({"from": fields[0], "to": fields[1], "reason": fields[2], "used": 0})
    return entries


def elaborate(top, files, work):
    for name in files:
        if not os.path.isfile(name):
            raise CannotJudge(f"{name} is missing")
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "black_boxes.v")
    netlist = os.path.join(work, "netlist.json")
    log = os.path.join(work, "yosys.log")
    with open(stubs, "w") as handle:
        handle.write(BLACK_BOXES)
    if os.path.exists(netlist):
        os.remove(netlist)

    # Keep the hierarchy until the first stages of sync_2ff are marked.
    script = "; ".join([
        f"read_verilog -sv {stubs}",
        "read_slang --keep-hierarchy " + " ".join(files),
        f"hierarchy -top {top}",
        f"setattr -set {FIRST_STAGE_MARK} 1 sync_2ff/w:first_stage sync_2ff$*/w:first_stage",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=YOSYS_TIMEOUT_S)
    except FileNotFoundError:
        raise CannotJudge("yosys is not installed")
    except subprocess.TimeoutExpired:
        raise CannotJudge(f"elaboration took longer than {YOSYS_TIMEOUT_S} s")
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CannotJudge(f"elaboration failed, see {log}\n{tail}")
    with open(netlist) as handle:
        return json.load(handle)


def register_name(cell_name):
    name = cell_name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")
    return name.lstrip(".")


class Netlist:
    def __init__(self, module, clocks, resets):
        self.clock_ports = set(clocks)
        self.reset_ports = set(resets)
        self.driver = {}
        self.registers = []
        self.gates = {}
        self.cells = module["cells"]
        self.first_stage_bits = set()
        self.other_reset_inputs = set()

        # map every bit to its driver
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drive(bit, ("port", name, index))
            elif port["direction"] == "inout":
                raise CannotJudge(f"inout port {name} is not handled")
        for name, cell in self.cells.items():
            if cell["type"] in SINKS:
                continue
            directions = cell.get("port_directions")
            if directions is None:
                raise CannotJudge(f"cell {name} ({cell['type']}) has no port directions")
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CannotJudge(f"cell {name} has no direction for pin {pin}")
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, pin, index))

        self.names = {}
        for name, net in module["netnames"].items():
            if FIRST_STAGE_MARK in net.get("attributes", {}):
                self.first_stage_bits.update(b for b in net["bits"] if isinstance(b, int))
            if not net.get("hide_name"):
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int) and bit not in self.names:
                        self.names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name

        # sort the storage cells
        for name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in REGISTER_PINS:
                clock_pin, async_pins, sync_pins = REGISTER_PINS[kind]
                self.add_register(name, connections[clock_pin], connections, async_pins,
                                  sync_pins, connections["Q"])
            elif kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
                self.add_register(name, connections["CLK"], connections, ["ARST"],
                                  ["ADDR", "EN", "SRST"], connections["DATA"])
            elif kind == "$ff" or kind == "$sr" or kind == "$mem_v2":
                raise CannotJudge(f"cell {name} of type {kind} is not handled")
            elif not kind.startswith("$"):
                pins = cell["port_directions"]
                if "GCLK" in pins and "CLK" in pins:
                    self.gates[name] = cell

        self.register_of_bit = {}
        for register in self.registers:
            for bit in register["q"]:
                if isinstance(bit, int):
                    self.register_of_bit[bit] = register

    def bit_name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def drive(self, bit, source):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CannotJudge(f"net {self.bit_name(bit)} has two drivers: {self.driver[bit]} and {source}")
        self.driver[bit] = source

    def add_register(self, name, clock_bits, connections, async_pins, sync_pins, q_bits):
        if len(clock_bits) != 1:
            raise CannotJudge(f"register {name} has a clock {len(clock_bits)} bits wide")
        self.registers.append({
            "cell": name,
            "name": register_name(name),
            "clock_bit": clock_bits[0],
            "async": [b for pin in async_pins for b in connections.get(pin, [])],
            "sync": [b for pin in sync_pins for b in connections.get(pin, [])],
            "q": q_bits,
            "first_stage": any(b in self.first_stage_bits for b in q_bits if isinstance(b, int)),
        })

    def inputs_of(self, cell_name, pin, index):
        """Input bits that output bit `index` of `pin` depends on combinationally."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]

        def at(port):
            bits = connections.get(port, [])
            if not bits:
                return []
            return [bits[index] if index < len(bits) else bits[-1]]

        if kind in BITWISE:
            return at("A") + at("B")
        if kind == "$mux":
            return at("A") + at("B") + connections["S"]
        if kind == "$bwmux":
            return at("A") + at("B") + at("S")
        if kind == "$pmux":
            width = len(connections["A"])
            others = connections["B"][index::width]
            return at("A") + others + connections["S"]
        if kind == "$memrd_v2":
            return connections["ADDR"] + connections["EN"]
        if not kind.startswith("$"):
            return None
        directions = cell["port_directions"]
        return [b for port, bits in connections.items()
                if directions[port] == "input" for b in bits]


def trace_resets(netlist, root, memo):
    """Reset ports that reach bit `root` through logic and asynchronous pins of registers."""
    if root in memo:
        return memo[root]
    found = set()
    stack = [root]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in memo:
            found |= memo[bit]
            continue
        source = netlist.driver.get(bit)
        if source is None:
            raise CannotJudge(f"reset net {netlist.bit_name(bit)} has no driver")
        if source[0] == "port":
            if source[1] in netlist.reset_ports:
                found.add(source[1])
            else:
                netlist.other_reset_inputs.add(source[1])
            continue
        _, cell_name, pin, index = source
        register = netlist.register_of_bit.get(bit)
        if register is not None:
            stack.extend(b for b in register["async"] if isinstance(b, int))
            continue
        inputs = netlist.inputs_of(cell_name, pin, index)
        if inputs is None:
            raise CannotJudge(f"reset net {netlist.bit_name(bit)} comes from black box {cell_name} pin {pin}")
        stack.extend(b for b in inputs if isinstance(b, int))
    memo[root] = found
    return found


def trace_clock(netlist, bit):
    """Clock port of a clock pin, through buffers, inverters and clock gates."""
    gates = []
    for _ in range(1000):
        if not isinstance(bit, int):
            raise CannotJudge(f"clock tied to constant {bit}")
        source = netlist.driver.get(bit)
        if source is None:
            raise CannotJudge(f"clock net {netlist.bit_name(bit)} has no driver")
        if source[0] == "port":
            if source[1] not in netlist.clock_ports:
                raise CannotJudge(f"clock comes from port {source[1]}, which is not a clock")
            return source[1], gates
        _, cell_name, pin, index = source
        cell = netlist.cells[cell_name]
        if bit in netlist.register_of_bit:
            raise CannotJudge(f"clock comes from register {netlist.register_of_bit[bit]['name']}")
        if cell_name in netlist.gates and pin == "GCLK":
            gates.append(cell_name)
            bit = cell["connections"]["CLK"][0]
        elif cell["type"] in CLOCK_BUFFERS:
            bit = cell["connections"]["A"][index]
        else:
            raise CannotJudge(f"clock passes through {cell_name} ({cell['type']})")
    raise CannotJudge("clock path longer than 1000 cells")


def source_masks(netlist, index_of):
    """Mask of candidate F registers in the combinational fan-in of every bit."""
    memo = {}
    on_path = set()

    def visit(root):
        stack = [(root, None)]
        while stack:
            bit, pending = stack[-1]
            if bit in memo:
                stack.pop()
                continue
            if pending is None:
                source = netlist.driver.get(bit)
                register = netlist.register_of_bit.get(bit)
                if source is None or source[0] == "port" or register is not None:
                    memo[bit] = 1 << index_of[register["cell"]] if register and register["cell"] in index_of else 0
                    stack.pop()
                    continue
                _, cell_name, pin, index = source
                inputs = netlist.inputs_of(cell_name, pin, index)
                if inputs is None:
                    memo[bit] = 0
                    stack.pop()
                    continue
                inputs = [b for b in inputs if isinstance(b, int)]
                stack[-1] = (bit, inputs)
                on_path.add(bit)
                for child in inputs:
                    if child in on_path:
                        raise CannotJudge(f"combinational loop through {netlist.bit_name(child)}")
                    if child not in memo:
                        stack.append((child, None))
                continue
            mask = 0
            for child in pending:
                mask |= memo[child]
            memo[bit] = mask
            on_path.discard(bit)
            stack.pop()

    return memo, visit


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossings of the RTL.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--allow", help="allow-list: F pattern, G pattern and reason on each line")
    args = parser.parse_args()
    started = time.time()

    try:
        top, files, clocks, resets = read_design(args.design)
        allow = read_allow_list(args.allow)

        # elaborate
        say(f"elaborating {top} from {args.design}, {count(len(files), 'RTL file')}")
        data = elaborate(top, files, args.work)
        if top not in data["modules"]:
            raise CannotJudge(f"no module {top} in the netlist")
        module = data["modules"][top]
        netlist = Netlist(module, clocks, resets)
        for port in clocks + resets:
            if port not in module["ports"]:
                raise CannotJudge(f"port {port} of the design description is not on {top}")
        say(f"{count(len(netlist.registers), 'register')}, {count(len(netlist.gates), 'clock gate')}, "
            f"{count(len(netlist.first_stage_bits), 'sync_2ff first stage')}")

        # trace clocks and resets of every register
        reset_memo = {}
        for register in netlist.registers:
            try:
                register["clock"], gates = trace_clock(netlist, register["clock_bit"])
                async_bits = [b for b in register["async"] if isinstance(b, int)]
                per_bit = [trace_resets(netlist, b, reset_memo) for b in async_bits]
                register["has_reset"] = bool(async_bits)
                register["resets"] = set().union(*per_bit)
                register["resets_everywhere"] = set.intersection(*per_bit) if per_bit else set()
            except CannotJudge as error:
                raise CannotJudge(f"register {register['name']}: {error}")

            # a clock gate's enable is part of the register's enable logic
            register["enable_bits"] = []
            for gate in gates:
                cell = netlist.cells[gate]
                for pin, direction in cell["port_directions"].items():
                    if direction == "input" and pin != "CLK":
                        register["enable_bits"].extend(cell["connections"][pin])

        by_clock = {}
        by_resets = {}
        for register in netlist.registers:
            by_clock[register["clock"]] = by_clock.get(register["clock"], 0) + 1
            if register["has_reset"]:
                key = show_set(register["resets"])
                by_resets[key] = by_resets.get(key, 0) + 1
        say("registers by clock: " + ", ".join(f"{k} {v}" for k, v in sorted(by_clock.items())))
        say("registers by asynchronous reset: " + ", ".join(f"{k} {v}" for k, v in sorted(by_resets.items())))
        if netlist.other_reset_inputs:
            say("reset logic also reads " + ", ".join(sorted(netlist.other_reset_inputs))
                + ", which is not a reset port, so it adds no reset")
        unjudged = [r for r in netlist.registers if not r["has_reset"]]
        say(f"note: {len(unjudged)} registers have no asynchronous reset and are not judged as G")

        # candidate F registers: any asynchronous reset, not a first stage
        candidates = [r for r in netlist.registers if r["resets"] and not r["first_stage"]]
        index_of = {r["cell"]: i for i, r in enumerate(candidates)}
        memo, visit = source_masks(netlist, index_of)

        # judge every G with an asynchronous reset
        judged = [r for r in netlist.registers if r["has_reset"] and not r["first_stage"]]
        say(f"judging {len(judged)} registers with an asynchronous reset against "
            f"{len(candidates)} possible sources")
        violations = []
        allowed = []
        for target in judged:
            mask = 0
            for bit in target["sync"] + target["enable_bits"]:
                if isinstance(bit, int):
                    visit(bit)
                    mask |= memo[bit]
            target_resets = target["resets_everywhere"]
            while mask:
                low = mask & -mask
                mask ^= low
                source = candidates[low.bit_length() - 1]
                if source["clock"] != target["clock"]:
                    continue
                missing = source["resets"] - target_resets
                if not missing:
                    continue
                finding = (source, target, missing)
                entry = next((e for e in allow
                              if fnmatch.fnmatchcase(source["name"], e["from"])
                              and fnmatch.fnmatchcase(target["name"], e["to"])), None)
                if entry:
                    entry["used"] += 1
                    allowed.append(finding + (entry,))
                else:
                    violations.append(finding)
    except CannotJudge as error:
        say(f"cannot judge: {error}")
        say("FAIL, the check could not run")
        return 2
    except (OSError, ValueError, KeyError) as error:
        say(f"cannot judge: {type(error).__name__}: {error}")
        say("FAIL, the check could not run")
        return 2

    # report
    for source, target, missing in sorted(violations, key=lambda v: (v[1]["name"], v[0]["name"])):
        print(f"VIOLATION {source['name']} -> {target['name']} on {target['clock']}: "
              f"F reset by {show_set(source['resets'])}, G by {show_set(target['resets_everywhere'])}, "
              f"missing {show_set(missing)}", flush=True)
    for source, target, missing, entry in allowed:
        print(f"ALLOWED, NOT VERIFIED {source['name']} -> {target['name']} on {target['clock']}: "
              f"F reset by {show_set(source['resets'])}, G by {show_set(target['resets_everywhere'])}; "
              f"{entry['reason']}", flush=True)
    for entry in allow:
        if not entry["used"]:
            say(f"note: allow-list entry {entry['from']} {entry['to']} matches nothing")
    say(f"{count(len(violations), 'violation')}, {len(allowed)} allowed and not verified, "
        f"{time.time() - started:.1f} s")
    if violations:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
