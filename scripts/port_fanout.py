#!/usr/bin/env python3
"""The registers, clock gates and macros that an input port of a synthesized netlist reaches through logic."""
import argparse
import gzip
import re
import sys
from collections import deque


def read_liberty(path):
    """Cell name to (output pins, sequential), from the groups of one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    cells = {}
    stack = []
    cell = None
    pin = None
    # a simple attribute ends at its line, because some of the kit's lack the semicolon
    for token in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)[ \t]*:[ \t]*([^;\n]*);?", text):
        if token.group(1):
            kind = token.group(1)
            name = token.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = name
                cells[cell] = (set(), False)
            elif kind == "pin" and cell:
                pin = name
            elif kind in ("ff", "latch", "statetable") and cell:
                cells[cell] = (cells[cell][0], True)
        elif token.group(0) == "}":
            if stack:
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin":
                    pin = None
        elif cell:
            attribute, value = token.group(3), token.group(4).strip().strip('"')
            if attribute == "direction" and pin and value == "output" and stack[-1] == "pin":
                cells[cell][0].add(pin)
            elif attribute == "clock_gating_integrated_cell":
                cells[cell] = (cells[cell][0], True)
    return cells


def read_netlist(path):
    """Instances of the top module as (cell, name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1 or re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"port_fanout: {path} is not one flat module without assign statements")
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if connection.group(2):
                pins[connection.group(1)] = connection.group(2).strip()
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--allow", action="append", default=[], help="instance names the port may reach")
    parser.add_argument("--count", help="PATTERN=N, the number of registers whose name matches")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        cells.update(read_liberty(path))
    instances = read_netlist(arguments.netlist)

    readers = {}
    for index, (cell, name, pins) in enumerate(instances):
        outputs = cells.get(cell, (set(), True))[0]
        for pin, net in pins.items():
            if pin not in outputs:
                readers.setdefault(net, []).append((index, pin))

    # walk forward through combinational cells to the first register, gate or macro pin
    endpoints = []
    logic = set()
    seen = {arguments.port}
    queue = deque([arguments.port])
    while queue:
        net = queue.popleft()
        for index, pin in readers.get(net, []):
            cell, name, pins = instances[index]
            outputs, sequential = cells.get(cell, (set(), True))
            if sequential:
                endpoints.append((name, cell, pin))
                continue
            if not outputs:
                sys.exit(f"port_fanout: no output pin of {cell} in the libraries")
            logic.add(index)
            for output in outputs:
                driven = pins.get(output)
                if driven and driven not in seen:
                    seen.add(driven)
                    queue.append(driven)

    failed = False
    for name, cell, pin in sorted(endpoints):
        allowed = any(re.fullmatch(pattern, name) for pattern in arguments.allow)
        print(f"{'reached' if allowed else 'NOT ALLOWED'} {name} {cell} {pin}")
        failed = failed or not allowed
    print(f"{arguments.port}: {len(logic)} logic cells, {len(endpoints)} endpoints")
    if not endpoints:
        print(f"{arguments.port}: reaches no register")
        failed = True

    if arguments.count:
        pattern, expected = arguments.count.rsplit("=", 1)
        registers = [name for cell, name, pins in instances
                     if cells.get(cell, (set(), False))[1] and re.fullmatch(pattern, name)]
        print(f"registers matching {pattern}: {len(registers)}")
        if len(registers) != int(expected):
            print(f"expected {expected}")
            failed = True

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
