#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import port_bits, read_liberty, read_netlist  # noqa: E402


def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


class Library:
    """What each cell type does on a scan path, from its Liberty entry."""

    def __init__(self, cells):
        self.cells = cells
        self.roles = {}
        for name, cell in cells.items():
            self.roles[name] = self.classify(cell)

    @staticmethod
    def classify(cell):
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        storage = cell.storage
        if storage is None and not cell.gate and len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return ("buffer", inputs[0], outputs[0], 0)
            if function == "!" + inputs[0]:
                return ("buffer", inputs[0], outputs[0], 1)
            return None
        if storage and storage["kind"] == "ff" and "SI" in inputs and len(outputs) == 1:
            output = outputs[0]
            polarity = set()
            for si, d in itertools.product((False, True), repeat=2):
                values = {pin: False for pin in inputs}
                values.update(SE=True, SI=si, D=d)
                state = evaluate(storage["next_state"], values)
                result = evaluate(cell.functions[output], {storage["state"]: state, storage["complement"]: not state})
                polarity.add(int(result != si))
            if len(polarity) != 1:
                return None
            return ("flop", "SI", output, polarity.pop())
        if storage and storage["kind"] == "latch" and len(outputs) == 1:
            data = storage["data_in"]
            output = outputs[0]
            inverted = int(not evaluate(cell.functions[output], {storage["state"]: True, storage["complement"]: False}))
            if data.startswith("!"):
                inverted ^= 1
                data = data[1:]
            return ("latch", data, output, inverted)
        return None


class Level:
    def __init__(self, module, library, partitions):
        self.module = module
        self.library = library
        self.partitions = partitions
        self.alias = {}
        for left, right in module.aliases:
            self.alias[left] = right
        self.loads = defaultdict(list)
        self.scan_flops = set()
        self.plain_flops = set()
        for cell, name, pins in module.instances:
            role = library.roles.get(cell)
            if role and role[0] == "flop":
                self.scan_flops.add(name)
            elif cell in library.cells and (library.cells[cell].storage or {}).get("kind") == "ff":
                self.plain_flops.add(name)
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads[self.net(bits[0])].append((cell, name, pin, pins))
        self.outputs = {self.net(bit): bit for bit in port_bits(module, "scan_out")}

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def next_elements(self, start):
        """Chain elements and ports reached from a net through buffers and inverters."""
        found = []
        queue = deque([(self.net(start), 0)])
        visited = set()
        while queue:
            net, parity = queue.popleft()
            if net in visited:
                continue
            visited.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], None, parity, 0))
            for cell, name, pin, pins in self.loads[net]:
                if cell in self.partitions:
                    if pin == "scan_in":
                        length, inverted = self.partitions[cell]
                        found.append(("partition", name, pins.get("scan_out", [None])[0], parity ^ inverted, length))
                    continue
                role = self.library.roles.get(cell)
                if role is None or role[1] != pin:
                    continue
                kind, _, output, inverted = role
                target = pins.get(output, [None])[0]
                if kind == "buffer":
                    if target is not None:
                        queue.append((self.net(target), parity ^ inverted))
                elif kind == "flop":
                    found.append(("flop", name, target, parity ^ inverted, 1))
                else:
                    found.append(("latch", name, target, parity ^ inverted, 0))
        return found

    def trace(self, scan_in, flops):
        net = scan_in
        length = 0
        parity = 0
        visited = set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                where = "scan_in" if not visited else "the output of %s" % last
                names = ", ".join("%s %s" % (kind, name) for kind, name, _, _, _ in found) or "nothing"
                raise ChainError("chain from %s: %s reaches %s" % (scan_in, where, names))
            kind, name, target, inverted, count = found[0]
            parity ^= inverted
            length += count
            if kind == "port":
                return name, length, parity
            if name in visited:
                raise ChainError("chain from %s: %s is reached twice" % (scan_in, name))
            visited.add(name)
            if kind == "flop":
                flops.add(name)
            if target is None:
                raise ChainError("chain from %s: %s drives no net" % (scan_in, name))
            last = name
            net = target


class ChainError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist: length and inversion of each")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST of a hardened partition")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--kept", nargs="*", default=[], help="patterns of the top's flops kept out of scan")
    parser.add_argument("--spares", nargs="*", default=[], help="patterns of spare scan flops, on no chain at any level")
    arguments = parser.parse_args()

    netlists = {arguments.top: arguments.netlist}
    for item in arguments.partition:
        module, path = item.split("=", 1)
        netlists[module] = path
    modules = {}
    for module, path in netlists.items():
        parsed = read_netlist(path)
        if module not in parsed:
            sys.exit("trace_chains: %s has no module %s" % (path, module))
        modules[module] = parsed[module]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    library = Library(read_liberty(arguments.liberty, used))

    failed = False
    partitions = {}
    for name in list(netlists)[1:] + [arguments.top]:
        level = Level(modules[name], library, partitions)
        inputs = port_bits(level.module, "scan_in")[::-1]
        chains = []
        on_chains = set()
        for index, scan_in in enumerate(inputs):
            try:
                scan_out, length, parity = level.trace(scan_in, on_chains)
            except ChainError as error:
                print("%s: %s" % (name, error))
                failed = True
                continue
            chains.append((scan_in, scan_out, length, parity))
            print("%s: chain %s to %s, %d flops, output %s" % (name, scan_in, scan_out, length,
                                                                "inverted" if parity else "not inverted"))
        off_chains = level.scan_flops - on_chains
        spares = {flop for flop in off_chains if any(fnmatch.fnmatchcase(flop, pattern) for pattern in arguments.spares)}
        off_chains -= spares
        if spares:
            print("%s: %d spare scan flops, on no chain" % (name, len(spares)))
        kept = set()
        if name == arguments.top:
            kept = {flop for flop in level.plain_flops
                    if any(fnmatch.fnmatchcase(flop, pattern) for pattern in arguments.kept)}
        plain_flops = level.plain_flops - kept
        print("%s: %d scan flops, %d of them on no chain, %d flops without scan, %d of them kept out on purpose" % (
            name, len(level.scan_flops), len(off_chains), len(level.plain_flops), len(kept)))
        if off_chains or plain_flops:
            failed = True
            for flop in sorted(off_chains)[:5]:
                print("%s: off every chain: %s" % (name, flop))
            for flop in sorted(plain_flops)[:5]:
                print("%s: not a scan flop: %s" % (name, flop))
        if name != arguments.top:
            if len(chains) != 1:
                sys.exit("trace_chains: partition %s needs one chain" % name)
            partitions[name] = (chains[0][2], chains[0][3])

    if failed:
        sys.exit(1)
    lines = ["+chains=%d" % len(chains)]
    for index, (scan_in, scan_out, length, parity) in enumerate(chains):
        if scan_out != port_bits(modules[arguments.top], "scan_out")[::-1][index]:
            sys.exit("trace_chains: %s ends at %s" % (scan_in, scan_out))
        lines.append("+length%d=%d +invert%d=%d" % (index, length, index, parity))
    Path(arguments.plusargs).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
