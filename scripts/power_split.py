#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
REPAIR = re.compile(r"^(rebuffer|hold|load_slew|max_length|remap|split)\d")
PORT_BUFFER = re.compile(r"^(input|output)\d")
PARTITIONS = ("pewter_lane", "pewter_ingest")
COMPARED_FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                    "leakage_power_mw")

UNITS = {
    "pewter_lane": [
        (r"u_band\.u_(even|odd)\.", "band SRAMs"),
        (r"u_band\.", "band"),
        (r"u_accumulate\.", "accumulate"),
        (r"u_(cur|lag)_stream\.", "stream"),
        (r"u_merge\.", "merge"),
        (r"u_control\.", "control"),
    ],
    "pewter_ingest": [
        (r"u_sums\.g_bank\[\d+\]\.u_memory\.", "frame-sum SRAMs"),
        (r"u_sums\.", "region sums"),
        (r"u_receive\.", "receive"),
        (r"u_directory\.", "directory"),
        (r"u_sequencer\.", "sequencer"),
        (r"u_packer\.", "packer"),
        (r"u_registers\.", "registers"),
    ],
    "pewter_ttc": [
        (r"u_ring\.g_bank\[\d+\]\.u_bank\.u_sram\.", "ring bank SRAMs"),
        (r"u_ring\.g_bank\[\d+\]\.u_bank\.", "bank interfaces"),
        (r"u_ring\.", "crossbar"),
        (r"u_result\.", "result stage"),
        (r"u_(lite_phase|lite_mux|core_reset_sync|lite_reset_sync)\.", "clocks and resets"),
        (r"(lane|top|ingest|ingest_lite)_rst_n", "clocks and resets"),
        (r"(u_band_gate\.|band_)", "band bus"),
        (r"u_(lane\d|ingest)$", "partitions"),
    ],
}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("wire", "input", "output", "inout", "assign", "endmodule"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            nets = [net.strip() for net in nets.strip().strip("{}").split(",")]
            pins[pin] = [net for net in nets if net and "'" not in net]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def net_loads(instances):
    loads = collections.defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    return loads


def clock_sources(sdc_path):
    ports, pins = [], []
    for line in open(sdc_path):
        if line.startswith(("create_clock", "create_generated_clock")):
            ports += re.findall(r"get_ports \{([^}]+)\}", line)
            pins += re.findall(r"get_pins \{([^}]+)\}", line)
    return ports, [pin.rsplit("/", 1)[0] for pin in pins]


def clock_network(instances, loads, sdc_path):
    ports, source_cells = clock_sources(sdc_path)
    network = set(source_cells)
    pending = list(ports)
    for name in source_cells:
        pending += [net for pin, nets in instances[name][1].items() if pin in OUTPUT_PINS for net in nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if cell.startswith("ICG") and pin != "CLK":
                continue
            if cell.startswith("ICG") or not (SEQUENTIAL.match(cell) or cell.startswith(("fakeram",) + PARTITIONS)):
                network.add(name)
                pending += [n for p, nets in instances[name][1].items() if p in OUTPUT_PINS for n in nets]
    return network


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_energy_pj(macro):
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", macro + ".lib")
    text = open(library).read()
    clock_pin = text[text.index("pin(clk)"):]
    rise = re.search(r"rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+)", clock_pin)
    fall = re.search(r"fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([\d.]+)", clock_pin)
    return library, float(rise.group(1)), float(fall.group(1))


class Level:
    def __init__(self, folder, limits):
        self.folder = folder
        report = json.load(open(os.path.join(folder, "report.json")))
        self.name = report["name"]
        self.top = report["top"]
        self.figures = report["figures"]
        self.inputs = report["inputs"]
        self.version = report["version"]
        self.allowance = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
        self.rows = list(csv.DictReader(open(os.path.join(folder, "power/instances.tsv")), delimiter="\t"))
        self.power = {row["instance"]: float(row["total_w"]) * 1e3 for row in self.rows}
        self.internal = {row["instance"]: float(row["internal_w"]) * 1e3 for row in self.rows}
        self.cell = {row["instance"]: row["cell"] for row in self.rows}
        self.instances = read_netlist(os.path.join(folder, "layout/final.v"))
        self.loads = net_loads(self.instances)
        self.clock = clock_network(self.instances, self.loads, os.path.join(folder, "power/mode.sdc"))
        self.activity = read_activity(os.path.join(folder, "activity/activity.tcl"))
        self.rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[self.top]]
        self.attributed = {}

    def sram_split(self):
        kit = sum(power for name, power in self.power.items() if self.cell[name].startswith("fakeram"))
        allowance = sum(self.allowance.get(self.cell[name], 0.0) for name in self.power)
        return allowance, kit

    def kind(self, name):
        cell = self.cell[name]
        if cell.startswith(("fakeram",) + PARTITIONS):
            return "macro"
        if name in self.clock:
            return "clock"
        if SEQUENTIAL.match(cell):
            return "sequential"
        return "combinational"

    def named_unit(self, name):
        for pattern, unit in self.rules:
            if pattern.match(name):
                return unit
        if name.startswith("spare_"):
            return "spare cells"
        if name in self.clock:
            return "clock tree"
        if REPAIR.match(name):
            return "repair buffers"
        if PORT_BUFFER.match(name) or SEQUENTIAL.match(self.cell.get(name, "")):
            return "port registers and buffers"
        return None

    def unit(self, name):
        unit = self.named_unit(name)
        return unit if unit else self.follow(name)

    def follow(self, name):
        # logic without a unit in its name goes with the registers that it feeds
        if name in self.attributed:
            return self.attributed[name]
        votes = collections.Counter()
        front = [name]
        seen = {name}
        while front and not votes:
            following = []
            for current in front:
                for pin, nets in self.instances.get(current, ("", {}))[1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for net in nets:
                        for load, _ in self.loads.get(net, []):
                            if load in seen:
                                continue
                            seen.add(load)
                            unit = self.named_unit(load)
                            if unit in (None, "repair buffers"):
                                following.append(load)
                            else:
                                votes[unit] += 1
            front = following
        self.attributed[name] = votes.most_common(1)[0][0] if votes else "port registers and buffers"
        return self.attributed[name]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def split_by_figures(levels):
    rows = []
    for level in levels:
        figures = level.figures
        allowance, kit = level.sram_split()
        partitions = figures["macro_power_mw"] - kit - allowance
        sram = f"{allowance:.2f} + {kit:.2f}"
        rows.append([level.name, f"{figures['power_mw']:.2f}", sram,
                     f"{partitions:.2f}" if abs(partitions) > 0.005 else "",
                     f"{figures['sequential_power_mw']:.2f}", f"{figures['clock_power_mw']:.2f}",
                     f"{figures['combinational_power_mw']:.2f}"])
    header = ["Level", "power_mw", "SRAMs: allowance + kit", "Partitions", "Registers", "Clock", "Other logic"]
    return table(header, rows)


def reconcile(level):
    sums = collections.Counter()
    for name, power in level.power.items():
        sums[level.kind(name)] += power
    lines = []
    for kind in ("sequential", "clock", "combinational"):
        figure = level.figures[kind + "_power_mw"]
        lines.append(f"{level.name}: {kind} {sums[kind]:.3f} mW from the listing, {figure:.3f} mW from the power check")
    return "\n".join(lines)


def label(level):
    return level.top.replace("pewter_", "").replace("ttc", "top")


def unit_columns(level, partitions):
    columns = collections.defaultdict(collections.Counter)
    for name, power in level.power.items():
        if level.cell[name].startswith(PARTITIONS):
            power = partitions[level.cell[name]]
        if power == 0.0:
            continue
        columns[level.unit(name)][level.kind(name)] += power
    return columns


def split_by_unit(level, partitions):
    columns = unit_columns(level, partitions)
    rows = []
    for unit, kinds in sorted(columns.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [f"{kinds[kind]:.2f}" if kinds[kind] >= 0.005 else "" for kind in
                              ("macro", "sequential", "clock", "combinational")] + [f"{sum(kinds.values()):.2f}"])
    total = sum(sum(kinds.values()) for kinds in columns.values())
    rows.append(["total, allowance left out", "", "", "", "", f"{total:.2f}"])
    header = [f"Unit ({label(level)})", "SRAMs, partitions", "Registers", "Clock", "Logic", "Total"]
    return table(header, rows)


def sram_gates(level):
    port = clock_sources(os.path.join(level.folder, "power/mode.sdc"))[0][0]
    clock_rate = level.activity[port][0] / 2
    rows = []
    summary = {}
    for name in sorted(level.power):
        macro = level.cell[name]
        if not macro.startswith("fakeram"):
            continue
        library, rise, fall = clock_energy_pj(macro)
        clock_mw = (rise + fall) * clock_rate * 1e-9
        select = level.activity[name + ".ce_in"][1]
        saving = clock_mw * (1.0 - select)
        rows.append([name, macro, f"{level.internal[name]:.4f}", f"{clock_mw:.4f}", f"{100 * select:.1f}%",
                     f"{saving:.3f}"])
        count, shares, total, _ = summary.get(macro, (0, [], 0.0, 0.0))
        summary[macro] = (count + 1, shares + [select], total + saving, clock_mw)
    note = f"{level.name}: {clock_rate / 1e9:.5f} GHz on {port}, {rise} and {fall} pJ an edge ({library})"
    detail = note + "\n\n" + table(["SRAM", "Macro", "Internal, listing", "Clock pin", "Selected", "Saving"], rows)
    lines = []
    for macro, (count, shares, total, clock_mw) in summary.items():
        low, high = 100 * min(shares), 100 * max(shares)
        selected = f"{low:.1f}%" if f"{low:.1f}" == f"{high:.1f}" else f"{low:.1f} to {high:.1f}%"
        lines.append([level.name, macro, count, f"{clock_mw:.2f}", selected, f"{total:.2f}"])
    return detail, lines


def quiet_groups(level, threshold, edges, listed):
    ports, _ = clock_sources(os.path.join(level.folder, "power/mode.sdc"))
    rates = {level.activity[port][0]: port for port in ports if port in level.activity}
    gates = [power for name, power in level.power.items() if level.cell[name].startswith("ICG") and power > 0]
    gate_mw = sum(gates) / len(gates) if gates else 0.0
    groups = collections.defaultdict(list)
    free_running = collections.Counter()
    for name in level.power:
        if level.kind(name) != "sequential" or level.cell[name].startswith("ICG") or name.startswith("spare_"):
            continue
        clock_toggles = level.activity.get(name + ".CLK", (0.0, 0.0))[0]
        clock = next((port for rate, port in rates.items() if abs(clock_toggles - rate) < 1e-3 * rate), None)
        output = level.activity.get(name + ".QN", level.activity.get(name + ".Q", (0.0, 0.0)))[0]
        register, _, mapped = name.partition("$")
        path, _, last = register.rpartition(".")
        group = (path + "." if path else "") + re.sub(r"\[\d+\]", "[*]", last)
        change = output / (clock_toggles / edges) if clock_toggles else 0.0
        groups[group].append((clock, change, level.power[name], "E_" in mapped))
        free_running[clock] += 1

    quiet = []
    for group, flops in groups.items():
        clocks = {clock for clock, _, _, _ in flops}
        if len(flops) < 8 or None in clocks or len(clocks) != 1:
            continue
        mean = sum(change for _, change, _, _ in flops) / len(flops)
        if mean < threshold:
            clock = clocks.pop()
            name = group if clock == ports[0] else f"{group} ({clock})"
            quiet.append((sum(power for _, _, power, _ in flops), name, clock, len(flops), mean,
                          max(change for _, change, _, _ in flops), all(enable for _, _, _, enable in flops)))
    quiet.sort(reverse=True)

    level_name = level.top.replace("pewter_", "")
    rows = []
    folded = [0, 0, 0.0, 0.0]
    for power, name, clock, count, mean, highest, enable in quiet:
        saving = max(0.0, power - gate_mw)
        if count >= listed:
            rows.append([name, level_name, count, f"{100 * mean:.2f}% ({100 * highest:.2f}%)", f"{saving:.3f}"])
        else:
            folded = [folded[0] + 1, folded[1] + count, folded[2] + power, folded[3] + saving]
    if folded[0]:
        rows.append([f"{folded[0]} groups of 8 to {listed - 1} flops", level_name, folded[1], "under 2%",
                     f"{folded[3]:.3f}"])

    counts = ", ".join(f"{count} on {clock}" for clock, count in sorted(free_running.items(), key=str) if clock)
    by_clock = collections.defaultdict(lambda: [0, 0.0])
    for power, _, clock, count, _, _, _ in quiet:
        by_clock[clock][0] += count
        by_clock[clock][1] += power
    totals = ", ".join(f"{count} flops and {power:.3f} mW on {clock}" for clock, (count, power) in by_clock.items())
    without = ", ".join(name for _, name, _, _, _, _, enable in quiet if not enable)
    notes = [f"{level.name}: clocked every cycle: {counts}; quiet groups: {totals or 'none'}; "
             f"one clock gate {gate_mw * 1e3:.2f} uW",
             f"{level.name}: quiet groups without an enable in the netlist: {without or 'none'}"]
    return notes, rows


def change(old, new, digits):
    difference = round(new - old, digits)
    return f"{difference:+.{digits}f}" if difference else f"{0:.{digits}f}"


def counted_partitions(level, partitions):
    allowance, kit = level.sram_split()
    counted = level.figures["macro_power_mw"] - kit - allowance
    own = sum(partitions[level.cell[name]] for name in level.power if level.cell[name].startswith(PARTITIONS))
    return counted, own


def compare_figures(before, after, partitions_before, partitions_after):
    rows = []
    for figure in COMPARED_FIGURES:
        old, new = before.figures[figure], after.figures[figure]
        rows.append([figure, f"{old:.3f}", f"{new:.3f}", change(old, new, 3)])
    notes = []
    for level, partitions in ((before, partitions_before), (after, partitions_after)):
        counted, own = counted_partitions(level, partitions)
        if own and abs(own - counted) > 0.005:
            notes.append(f"{level.name}: macro_power_mw counts {counted:.2f} mW of partitions against {own:.2f} mW "
                         f"from their own runs; with them power_mw would be {level.figures['power_mw'] - counted + own:.2f}")
    header = [f"Figure ({label(after)})", before.name, after.name, "Change"]
    return table(header, rows) + "".join(note + "\n" for note in notes)


def compare_units(before, after, partitions_before, partitions_after):
    old = {unit: sum(kinds.values()) for unit, kinds in unit_columns(before, partitions_before).items()}
    new = {unit: sum(kinds.values()) for unit, kinds in unit_columns(after, partitions_after).items()}
    units = sorted(set(old) | set(new), key=lambda unit: -old.get(unit, 0.0))
    rows = [[unit, f"{old.get(unit, 0.0):.2f}", f"{new.get(unit, 0.0):.2f}",
             change(old.get(unit, 0.0), new.get(unit, 0.0), 2)] for unit in units]
    rows.append(["total, allowance left out", f"{sum(old.values()):.2f}", f"{sum(new.values()):.2f}",
                 change(sum(old.values()), sum(new.values()), 2)])
    header = [f"Unit ({label(after)})", before.name, after.name, "Change"]
    return table(header, rows)


def sram_clocking(level):
    port = clock_sources(os.path.join(level.folder, "power/mode.sdc"))[0][0]
    cycles = level.activity[port][0]
    macros = collections.defaultdict(lambda: [0, [], [], 0.0])
    for name in sorted(level.power):
        macro = level.cell[name]
        if not macro.startswith("fakeram"):
            continue
        entry = macros[macro]
        entry[0] += 1
        if name + ".clk" not in level.activity:
            sys.exit(f"power_split: no activity at {name}.clk in {level.folder}")
        entry[1].append(level.activity[name + ".clk"][0] / cycles)
        entry[2].append(level.activity[name + ".ce_in"][1])
        entry[3] += level.internal[name]
    return macros


def share_range(shares):
    low, high = 100 * min(shares), 100 * max(shares)
    return f"{low:.1f}%" if f"{low:.1f}" == f"{high:.1f}" else f"{low:.1f} to {high:.1f}%"


def compare_srams(pairs):
    rows = []
    for before, after in pairs:
        old, new = sram_clocking(before), sram_clocking(after)
        for macro in new:
            count, clocked, selected, internal = new[macro]
            rows.append([label(after), macro, count, share_range(old[macro][1]), share_range(clocked),
                         share_range(selected), f"{old[macro][3]:.2f}", f"{internal:.2f}"])
    header = ["Level", "Macro", "Count", "Clocked, before", "Clocked, after", "Selected, after",
              "Internal mW, before", "Internal mW, after"]
    return table(header, rows)


def load_levels(args, grade):
    levels = []
    for top in ("pewter_lane", "pewter_ingest", "pewter_ttc"):
        name = top + grade
        folder = os.path.join(args.signoff, name)
        if not os.path.isfile(os.path.join(folder, "report.json")):
            sys.exit(f"power_split: no sign-off report in {folder}")
        levels.append(Level(folder, os.path.join(args.limits, name + ".limits.toml")))
    partitions = {level.top: level.figures["power_mw"] for level in levels if level.top in PARTITIONS}
    return levels, partitions


def describe(levels, grade):
    for level in levels:
        layout = [f"{path} {digest[:16]}" for path, digest in level.inputs.items()
                  if path.endswith(f"{grade.strip('_')}/{level.top}/final/final.def")]
        print(f"{level.name}: {level.folder}, sign-off {level.version}, {', '.join(layout)}")


def compare(args):
    before, partitions_before = load_levels(args, args.before)
    after, partitions_after = load_levels(args, args.grade)
    describe(before, args.before)
    describe(after, args.grade)
    print()
    for old, new in zip(before, after):
        print(compare_figures(old, new, partitions_before, partitions_after))
    for old, new in zip(before, after):
        print(compare_units(old, new, partitions_before, partitions_after))
    print("Clocked: edges at the macro's clock pin over those at the clock port. Selected: duty of ce_in.")
    print()
    print(compare_srams(zip(before, after)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--limits", default="signoff")
    parser.add_argument("--grade", default="_1200")
    parser.add_argument("--quiet-below", type=float, default=0.02)
    parser.add_argument("--listed-flops", type=int, default=20)
    parser.add_argument("--both-edges", action="store_true", help="count output changes against both clock edges")
    parser.add_argument("--before", help="grade of the runs to compare with, for example _1200")
    args = parser.parse_args()

    if args.before:
        compare(args)
        return

    levels, partitions = load_levels(args, args.grade)
    describe(levels, args.grade)
    print()
    print(split_by_figures(levels))
    for level in levels:
        print(reconcile(level))
    print()
    for level in levels:
        print(split_by_unit(level, partitions))
    summary = []
    for level in levels:
        detail, lines = sram_gates(level)
        print(detail)
        summary += lines
    print(table(["Level", "Macro", "Count", "Clock pin, mW", "Selected", "Saving, mW"], summary))
    rows = []
    for level in levels:
        notes, level_rows = quiet_groups(level, args.quiet_below, 1 if args.both_edges else 2, args.listed_flops)
        print("\n".join(notes))
        rows += level_rows
    per = "an edge" if args.both_edges else "a cycle"
    print()
    print(table(["Group", "Level", "Flops", f"Changes {per}, mean (highest bit)", "Saving, at most"], rows))


if __name__ == "__main__":
    main()
