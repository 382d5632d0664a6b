#!/usr/bin/env python3
"""Banned cells in a layout or a gate netlist."""

import argparse
import gzip
import re
import sys

EXAMPLES = 3

VERILOG_TOKEN = re.compile(
    r"(?P<escaped>\\\S+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<string>\"(?:\\.|[^\"\\])*\")"
    r"|(?P<word>[A-Za-z_][\w$]*)|(?P<other>\S)", re.S)
VERILOG_DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "timescale", "integer",
}


def log(message):
    print(f"banned_cells: {message}", flush=True)


class NotRun(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        raise NotRun(f"{path} does not exist")
    except (OSError, UnicodeDecodeError) as error:
        raise NotRun(f"{path} can't be read ({error})")


def read_list(path):
    names = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[A-Za-z_][\w$]*", text):
            raise NotRun(f"{path} line {number}: '{line}' is not a cell name")
        names.append(text)
    if not names:
        raise NotRun(f"{path} names no cell")
    return set(names)


def def_instances(path, text):
    """Instance names and masters of the COMPONENTS section."""
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise NotRun(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    instances = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NotRun(f"{path}: can't read the component '{' '.join(words[:4])}'")
        instances.append((words[1], words[2]))
    if len(instances) != declared:
        raise NotRun(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


def verilog_instances(path, text):
    """Instance names and masters of every module of a gate netlist."""
    text = re.sub(r"^[ \t]*`.*$", "", text, flags=re.M)
    tokens = [(match.lastgroup, match.group()) for match in VERILOG_TOKEN.finditer(text)
              if match.lastgroup != "comment"]
    instances = []
    index = 0
    inside = False
    while index < len(tokens):
        kind, value = tokens[index]
        if not inside:
            if value == "module":
                inside = True
                index = skip_statement(tokens, index)
            else:
                index += 1
            continue
        if value == "endmodule":
            inside = False
            index += 1
            continue
        if kind not in ("word", "escaped") or value in VERILOG_DECLARATIONS:
            index = skip_statement(tokens, index)
            continue

        # master, parameters, then one or more instances
        master = value.lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index][1] == "#":
            index = skip_group(tokens, index + 1, path)
        while True:
            if index >= len(tokens) or tokens[index][0] not in ("word", "escaped"):
                raise NotRun(f"{path}: can't read the instance of {master} "
                             f"near token {index} of {len(tokens)}")
            instances.append((tokens[index][1].lstrip("\\"), master))
            index += 1
            if index < len(tokens) and tokens[index][1] == "[":
                while index < len(tokens) and tokens[index][1] != "]":
                    index += 1
                index += 1
            index = skip_group(tokens, index, path)
            if index < len(tokens) and tokens[index][1] == ",":
                index += 1
                continue
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
                break
            raise NotRun(f"{path}: no ';' after the instance {instances[-1][0]}")
    if inside:
        raise NotRun(f"{path}: a module has no endmodule")
    return instances


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index][1] != ";":
        index += 1
    return index + 1


def skip_group(tokens, index, path):
    """Skip a parenthesized group that starts at index."""
    if index >= len(tokens) or tokens[index][1] != "(":
        raise NotRun(f"{path}: '(' expected near token {index} of {len(tokens)}")
    depth = 0
    while index < len(tokens):
        value = tokens[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NotRun(f"{path}: a '(' is never closed")


def instances_of(path):
    name = path[:-3] if path.endswith(".gz") else path
    if name.endswith(".def"):
        reader = def_instances
    elif name.endswith((".v", ".vg", ".sv")):
        reader = verilog_instances
    else:
        raise NotRun(f"{path} is neither a DEF (.def) nor a netlist (.v)")
    instances = reader(path, read_text(path))
    if not instances:
        raise NotRun(f"{path} holds no instance")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="DEF or gate-level Verilog, .gz allowed")
    parser.add_argument("--list", default="build/kit/banned_cells.txt",
                        help="banned cells, one name a line")
    arguments = parser.parse_args()

    try:
        banned = read_list(arguments.list)
    except NotRun as error:
        log(f"NOT RUN: {error}")
        return 2
    log(f"{len(banned)} banned cells from {arguments.list}")

    not_run = found = 0
    for path in arguments.inputs:
        try:
            instances = instances_of(path)
        except NotRun as error:
            log(f"NOT RUN: {error}")
            not_run += 1
            continue

        # Count each banned master, keep a few instance names
        counts = {}
        examples = {}
        for name, master in instances:
            if master in banned:
                counts[master] = counts.get(master, 0) + 1
                examples.setdefault(master, [])
                if len(examples[master]) < EXAMPLES:
                    examples[master].append(name)
        total = sum(counts.values())
        log(f"{path}: {len(instances)} instances, {total} of a banned cell")
        for master in sorted(counts):
            print(f"    {master:24s} {counts[master]:7d}   e.g. {', '.join(examples[master])}",
                  flush=True)
        if total:
            found += 1

    checked = len(arguments.inputs)
    inputs = f"{checked} input" + ("s" if checked != 1 else "")
    if not_run:
        log(f"FAIL: {not_run} of {inputs} not run")
        return 2
    if found:
        log(f"FAIL: banned cells in {found} of {inputs}")
        return 1
    log(f"PASS: no banned cell in {inputs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
