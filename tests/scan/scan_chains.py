#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from scan_in to scan_out."""

import argparse
import glob
import os
import re
import sys

# cells that pass a scan bit on unchanged or inverted, by master name
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER_CELL = re.compile(r"^sg13g2_inv_")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
MUX_CELL = re.compile(r"^sg13g2_mux2_")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
ACTIVE_LOW = re.compile(r"(_n|resetn)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:#=])
  | (?P<other>\S)
""", re.VERBOSE)


def log(message):
    print(f"scan_chains: {message}", flush=True)


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value
        else:
            yield kind, value


class Parser:
    """Structural Verilog: ports, nets, instances with named pins."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r}")
        self.at += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() != "module":
                continue
            module = Module(self.take())
            if self.peek() == "#":
                self.take()
                self.skip_group("(", ")")
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value not in (",", "input", "output", "inout", "wire", "reg"):
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                if self.peek() in ("wire", "reg", "signed"):
                    self.take()
                bits = self.range()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if bits:
                        module.width[name] = bits
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator == "=":
                        self.skip_to(";")
                        break
            elif word in ("assign", "specify", "initial", "always", "parameter", "localparam",
                          "timescale", "`timescale", "function", "task", "primitive"):
                self.skip_statement(word)
            elif self.peek() in ("(", "#") or (self.peek() and self.items[self.at][0] == "name"):
                self.instance(module, word)
            else:
                self.skip_to(";")

    def skip_statement(self, word):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask"}
        if word in ends:
            while self.take() != ends[word]:
                pass
        else:
            self.skip_to(";")

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            # a gate primitive or anything unnamed: no pins by name
            self.skip_group("(", ")")
            self.skip_to(";")
            return
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                # pins by order: not written by the layout tool
                self.skip_group_inner()
                break
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group_inner(self):
        depth = 1
        while True:
            value = self.peek()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return
            self.take()

    def expression(self, module):
        """Bits of a connection, most significant first; None where open."""
        value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        value = self.take()
        if re.match(r"^\d", value):
            width = int(value.split("'")[0]) if "'" in value else 32
            return [f"const:{value}"] * width
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [(value, "whole")]


def bit_names(module, name):
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def read_models(paths):
    """Pin directions and widths of cell models, from their declarations."""
    modules = {}
    declaration = re.compile(r"\b(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    for path in paths:
        with open(path, errors="replace") as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(match.group(1))
            for item in declaration.finditer(match.group(2)):
                for name in item.group(5).split(","):
                    name = name.strip()
                    if not re.match(r"^\w+$", name):
                        continue
                    module.direction[name] = item.group(1)
                    if item.group(2):
                        module.width[name] = (int(item.group(3)), int(item.group(4)))
            modules[module.name] = module
    return modules


class Design:
    def __init__(self, netlists, models):
        log("reading the kit's cell models for pin directions")
        self.cells = read_models(models)
        log(f"reading {', '.join(netlists)}")
        self.modules = read_verilog(netlists)
        self.nets = {}
        for module in self.modules.values():
            self.connect(module)
        self.chain_cache = {}
        self.by_name = {}

    def pin_bits(self, master, pin, count):
        """Bit names of an instance pin, most significant first."""
        definition = self.modules.get(master) or self.cells.get(master)
        if definition and pin in definition.width:
            names = bit_names(definition, pin)
            if len(names) == count:
                return names
        if count == 1:
            return [pin]
        return [f"{pin}[{count - 1 - index}]" for index in range(count)]

    def direction(self, master, pin):
        definition = self.modules.get(master) or self.cells.get(master)
        if definition is None:
            raise TraceError(f"no model or module for {master}")
        return definition.direction.get(pin.split("[")[0])

    def connect(self, module):
        """Loads and drivers of each net bit of a module."""
        loads, drivers, pins = {}, {}, {}
        for name, way in module.direction.items():
            for bit in bit_names(module, name):
                if way == "input":
                    drivers[bit] = ("port", bit)
        for instance in module.instances:
            for pin, expression in instance.pins.items():
                bits = []
                for item in expression:
                    if isinstance(item, tuple):
                        bits.extend(bit_names(module, item[0]))
                    else:
                        bits.append(item)
                names = self.pin_bits(instance.master, pin, len(bits))
                way = self.direction(instance.master, pin)
                for pin_bit, net in zip(names, bits):
                    pins[(instance.name, pin_bit)] = net
                    if net.startswith("const:"):
                        continue
                    if way == "output":
                        drivers[net] = (instance, pin_bit)
                    else:
                        loads.setdefault(net, []).append((instance, pin_bit))
        self.nets[module.name] = (loads, drivers, pins)

    def instance_named(self, module, name):
        if module.name not in self.by_name:
            self.by_name[module.name] = {instance.name: instance for instance in module.instances}
        return self.by_name[module.name][name]

    def is_plain_flop(self, master):
        cell = self.cells.get(master)
        return (cell is not None and "SCD" not in cell.direction
                and all(pin in cell.direction for pin in ("CLK", "D", "Q")))

    def is_scan_flop(self, master):
        cell = self.cells.get(master)
        return cell is not None and "SCD" in cell.direction and "Q" in cell.direction

    def muxed_flop(self, module, mux):
        """The plain flop whose D a multiplexer alone drives, as a scan flop
        built of a flop and a multiplexer is, or None."""
        loads, _, pins = self.nets[module.name]
        output = pins.get((mux.name, "X"))
        for _ in range(64):
            targets = loads.get(output, [])
            if len(targets) != 1:
                return None
            target, pin = targets[0]
            if BUFFER_CELL.match(target.master) and pin == "A":
                output = pins.get((target.name, "X"))
                continue
            if pin != "D" or not self.is_plain_flop(target.master):
                return None
            return target
        return None

    def scan_mux(self, module, flop):
        """The multiplexer in front of a plain flop that serves it as a scan
        input, or None."""
        _, drivers, pins = self.nets[module.name]
        driver = drivers.get(pins.get((flop.name, "D")))
        for _ in range(64):
            if driver is None or driver[0] == "port" or driver[1] != "X":
                return None
            if not BUFFER_CELL.match(driver[0].master):
                break
            driver = drivers.get(pins.get((driver[0].name, "A")))
        if not MUX_CELL.match(driver[0].master):
            return None
        mux = driver[0]
        if self.muxed_flop(module, mux) is not flop:
            return None
        return mux

    def next_stops(self, module, net):
        """Scan stops a net reaches through buffers and inverters."""
        loads, _, pins = self.nets[module.name]
        stops, queue, seen = [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            match = PORT_BIT.match(current)
            if match and match.group(1) == "scan_out" and module.direction.get("scan_out") == "output":
                stops.append(("out", int(match.group(2)), inverted))
            for instance, pin in loads.get(current, []):
                master = instance.master
                if pin == "SCD" and self.is_scan_flop(master):
                    stops.append(("flop", instance, inverted))
                elif pin == "A1" and MUX_CELL.match(master) and self.muxed_flop(module, instance):
                    stops.append(("flop", self.muxed_flop(module, instance), inverted))
                elif BUFFER_CELL.match(master) and pin == "A":
                    queue.append((pins[(instance.name, "X")], inverted))
                elif INVERTER_CELL.match(master) and pin == "A":
                    queue.append((pins[(instance.name, "Y")], not inverted))
                elif master in self.modules:
                    port = PORT_BIT.match(pin)
                    if port and port.group(1) == "scan_in":
                        stops.append(("block", (instance, int(port.group(2))), inverted))
        return stops

    def chain(self, module, index):
        """Flops from scan_in[index] to a scan_out of a module."""
        key = (module.name, index)
        if key in self.chain_cache:
            return self.chain_cache[key]
        _, _, pins = self.nets[module.name]
        flops, inverted, net = [], False, f"scan_in[{index}]"
        seen = set()
        while True:
            stops = self.next_stops(module, net)
            if not stops:
                if not flops:
                    raise TraceError(f"{module.name} chain {index} is not stitched: "
                                     f"net {net} reaches no scan input")
                raise TraceError(f"{module.name} chain {index} ends after {flops[-1][0]}: "
                                 f"net {net} reaches no scan input")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops)
                raise TraceError(f"{module.name} chain {index} forks at net {net}: {names}")
            kind, item, flip = stops[0]
            inverted ^= flip
            if kind == "out":
                result = (flops, item, inverted)
                self.chain_cache[key] = result
                return result
            if kind == "flop":
                if item.name in seen:
                    raise TraceError(f"{module.name} chain {index} loops at {item.name}")
                seen.add(item.name)
                flops.append((item.name, pins[(item.name, "CLK")], module))
                net = pins[(item.name, "Q")]
            else:
                instance, block_index = item
                inner, exit_index, inner_inverted = self.chain(self.modules[instance.master], block_index)
                inverted ^= inner_inverted
                for name, clock_net, inner_module in inner:
                    flops.append((f"{instance.name}/{name}", clock_net, inner_module))
                net = pins[(instance.name, f"scan_out[{exit_index}]")]

    def clock_port(self, module, net, path):
        """Input port of the top behind a clock net."""
        for _ in range(64):
            _, drivers, pins = self.nets[module.name]
            driver = drivers.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "port":
                if not path:
                    return pin
                parent, instance = path[-1]
                net = self.nets[parent.name][2].get((instance.name, pin))
                module, path = parent, path[:-1]
                continue
            master = source.master
            if BUFFER_CELL.match(master) or INVERTER_CELL.match(master):
                net = pins.get((source.name, "A"))
            elif CLOCK_GATE_CELL.match(master):
                net = pins.get((source.name, "CLK"))
            else:
                return None
        return None


def describe(stop):
    kind, item, _ = stop
    if kind == "out":
        return f"scan_out[{item}]"
    if kind == "flop":
        return item.name
    return f"{item[0].name}.scan_in[{item[1]}]"


def flop_clock(design, top, flop):
    """Clock port of the top that a chained flop runs on."""
    name, clock_net, module = flop
    path = []
    parts = name.split("/")
    current = top
    for part in parts[:-1]:
        instance = design.instance_named(current, part)
        path.append((current, instance))
        current = design.modules[instance.master]
    return design.clock_port(module, clock_net, path)


def write_bench(folder, top, chains, clocks):
    """The bench's includes: chain figures and the design's instance."""
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join("1" if chain["inverted"] else "0" for chain in chains)
    traced = ", ".join("1" if chain["traced"] else "0" for chain in chains)
    with open(os.path.join(folder, "scan_chains.svh"), "w") as handle:
        handle.write(f"// {top.name}: {count} chains, traced from the netlist\n"
                     f"localparam int CHAINS = {count};\n"
                     f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                     f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
                     f"localparam bit TRACED [CHAINS] = '{{{traced}}};\n")
    connections = []
    for port in top.ports:
        way = top.direction.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"  .{port}(1'b1)")
        elif port in clocks:
            connections.append(f"  .{port}(shift_clock)")
        elif way == "input" and ACTIVE_LOW.search(port):
            connections.append(f"  .{port}(1'b1)")
        elif way == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    with open(os.path.join(folder, "scan_design.svh"), "w") as handle:
        handle.write(f"// {top.name} in shift: test_mode and scan_en high, resets inactive\n"
                     f"{top.name} level (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then its blocks' netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"))
    parser.add_argument("--sram-models", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
    parser.add_argument("--bench", help="folder for the bench's includes")
    parser.add_argument("--spares", help="names of spare flops, which stay off the chains (a regular expression)")
    arguments = parser.parse_args()

    models = [arguments.models] + sorted(glob.glob(os.path.join(arguments.sram_models, "RM_IHPSG13_*x*.v")))
    for path in arguments.netlists + models[:1]:
        if not os.path.isfile(path):
            log(f"FAIL: {path} is missing")
            return 2
    try:
        design = Design(arguments.netlists, models)
    except (SyntaxError, IndexError, ValueError, TraceError) as error:
        log(f"FAIL: the netlists can't be read: {error or 'they end early'}")
        return 2
    top = design.modules.get(arguments.top)
    if top is None:
        log(f"FAIL: no module {arguments.top} in the netlists")
        return 2
    if "scan_in" not in top.width or "scan_out" not in top.width:
        log(f"FAIL: {arguments.top} has no scan_in and scan_out buses")
        return 2
    high, low = top.width["scan_in"]
    count = abs(high - low) + 1

    # every scan flop of the level, to see which are on no chain
    def all_flops(module, prefix):
        for instance in module.instances:
            if design.is_scan_flop(instance.master):
                yield prefix + instance.name
            elif design.is_plain_flop(instance.master) and design.scan_mux(module, instance):
                yield prefix + instance.name
            elif instance.master in design.modules:
                yield from all_flops(design.modules[instance.master], f"{prefix}{instance.name}/")
    every_flop = set(all_flops(top, ""))

    def plain_flops(module, prefix):
        for instance in module.instances:
            if design.is_plain_flop(instance.master) and not design.scan_mux(module, instance):
                yield prefix + instance.name
            elif instance.master in design.modules:
                yield from plain_flops(design.modules[instance.master], f"{prefix}{instance.name}/")
    plain = sorted(plain_flops(top, ""))
    if arguments.spares:
        spares = [name for name in plain if re.fullmatch(arguments.spares, name)]
        plain = [name for name in plain if name not in spares]
        print(f"spare flops, off the chains: {len(spares)}", flush=True)
    missing = [instance.master for instance in top.instances
               if instance.master not in design.modules and instance.master not in design.cells]
    if missing:
        log(f"FAIL: no netlist or model for {', '.join(sorted(set(missing)))}")
        return 2

    chains, chained, clocks, broken = [], set(), set(), 0
    log(f"tracing {count} chains of {top.name}")
    for index in range(count):
        chain = {"index": index, "length": 0, "inverted": False, "traced": False, "clock": "-"}
        try:
            flops, exit_index, inverted = design.chain(top, index)
            if exit_index != index:
                raise TraceError(f"scan_in[{index}] comes out at scan_out[{exit_index}]")
            names = [flop[0] for flop in flops]
            twice = chained.intersection(names)
            if twice:
                raise TraceError(f"{len(twice)} flops also on another chain, such as {sorted(twice)[0]}")
            chained.update(names)
            ports = {flop_clock(design, top, flop) for flop in flops}
            if None in ports:
                raise TraceError("a flop's clock leads to no clock port")
            if len(ports) > 1:
                raise TraceError(f"chain mixes clocks {', '.join(sorted(ports))}")
            clocks.update(ports)
            chain["flops"] = names
            chain.update(length=len(flops), inverted=inverted, traced=True,
                         clock=ports.pop() if ports else "-", first=names[0] if names else "-",
                         last=names[-1] if names else "-")
            print(f"chain {index}: {len(flops)} flops on {chain['clock']}"
                  f"{', inverted' if inverted else ''}, first {chain['first']}, last {chain['last']}", flush=True)
        except TraceError as error:
            broken += 1
            chain["error"] = str(error)
            print(f"chain {index}: FAILED trace: {error}", flush=True)
        chains.append(chain)
    unchained = every_flop - chained
    print(f"scan flops: {len(every_flop)}, on chains: {len(chained)}, on none: {len(unchained)}", flush=True)
    for name in sorted(unchained)[:10]:
        print(f"  on no chain: {name}")
    print(f"flops without scan: {len(plain)}", flush=True)
    for name in plain[:10]:
        print(f"  without scan: {name}")
    if arguments.bench:
        if not clocks:
            log("FAIL: no chain was traced, so no clock port is known")
            return 1
        write_bench(arguments.bench, top, chains, clocks)
        with open(os.path.join(arguments.bench, "chains.txt"), "w") as handle:
            for chain in chains:
                for position, name in enumerate(chain.get("flops", [])):
                    handle.write(f"{chain['index']} {position} {name}\n")
        log(f"bench includes written to {arguments.bench}, shift clocks {', '.join(sorted(clocks))}")
    return 1 if broken or unchained or plain else 0


if __name__ == "__main__":
    sys.exit(main())
