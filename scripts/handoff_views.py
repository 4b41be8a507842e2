import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
# operating points of the kit's corners, as the timing views state them
CORNER_CONDITIONS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
TOLERANCE_PS = 1.0


class HandoffError(Exception):
    pass


def readable(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"{path} is missing or empty")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def levels_of(arguments):
    return [arguments.top] + arguments.partitions


def run_folder(arguments, level):
    return Path(dict(item.split("=", 1) for item in arguments.runs)[level])


# sign-off runs

def sign_off_report(arguments, level):
    report = readable(run_folder(arguments, level) / "report.json")
    return json.loads(report.read_text())


def check_runs(arguments, lines):
    """Each level's sign-off run must be of the files that are handed off: every built file that it read is
    still as it read it, at the path where it read it."""
    for level in levels_of(arguments):
        report = sign_off_report(arguments, level)
        checked = 0
        for name, recorded in report.get("inputs", {}).items():
            # read where the run read it, from the project's root: a grade's run names its own folder
            # (constraints/1200/...)
            if name.startswith(("build/", "constraints/")):
                path = Path(name)
            else:
                continue
            if not path.is_file():
                raise HandoffError(f"{level}: the sign-off run read {name}, which is gone")
            if digest(path) != recorded:
                raise HandoffError(f"{level}: the sign-off run read another {name} than {path}")
            checked += 1
        lines.append(f"sign-off run {run_folder(arguments, level)}: {report.get('verdict')}, "
                     f"{checked} layout files, views and constraints unchanged since")


# netlist

def modules(text):
    return re.findall(r"^\s*module\s+(\\\S+|\w+)", text, re.M)


def port_bits(text, module):
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        raise HandoffError(f"the netlist has no module {module}")
    bits = set()
    for declaration in re.finditer(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);",
                                   match.group(1), re.M):
        names = [name.strip() for name in declaration.group(4).split(",")]
        for name in names:
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    bits.add(f"{name}[{bit}]")
            else:
                bits.add(name)
    return bits


def write_netlist(arguments, lines):
    sources = [readable(run_folder(arguments, level) / "layout" / "final.v") for level in levels_of(arguments)]
    texts = [source.read_text() for source in sources]
    defined = {}
    for level, text in zip(levels_of(arguments), texts):
        names = modules(text)
        if level not in names:
            raise HandoffError(f"{level}'s netlist does not define {level}")
        for name in names:
            if name in defined:
                raise HandoffError(f"module {name} is defined by both {defined[name]}'s and {level}'s netlists")
            defined[name] = level
    top_text = texts[0]
    for partition in arguments.partitions:
        if not re.search(r"^\s*" + re.escape(partition) + r"\s+\S+\s*\(", top_text, re.M):
            raise HandoffError(f"{arguments.top} has no instance of {partition}")
    output = Path(arguments.handoff) / "netlist" / f"{arguments.top}.v"
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w") as stream:
        stream.write(f"// {arguments.top} with {' and '.join(arguments.partitions)}, from the netlists of their "
                     f"sign-off runs, written by scripts/handoff_views.py\n")
        for source, text in zip(sources, texts):
            stream.write(f"\n// {source}\n")
            stream.write(text)
    lines.append(f"netlist: {len(defined)} modules ({', '.join(sorted(defined))}), each defined once")
    return "".join(texts)


# views copied from the layouts and the sign-off runs

def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(readable(source), target)


def collect(arguments):
    handoff = Path(arguments.handoff)
    layout = Path(arguments.layout)
    lines = []
    check_runs(arguments, lines)
    netlist = write_netlist(arguments, lines)

    copy(layout / arguments.top / "final" / f"{arguments.top}.gds", handoff / "gds" / f"{arguments.top}.gds")
    for level in levels_of(arguments):
        copy(layout / level / "final" / f"{level}.lef", handoff / "lef" / f"{level}.lef")
        for corner in CORNERS:
            # each corner's view is written by a session of its own, which leaves its own log
            readable(layout / level / "logs" / f"views_{corner.lower()}.log")
            copy(layout / level / "final" / f"{level}_{corner.lower()}.lib", handoff / "lib" / f"{level}.{corner}.lib")
            copy(run_folder(arguments, level) / "parasitics" / f"{corner}.spef",
                 handoff / "spef" / f"{level}.{corner}.spef")

    # the engine's GDS and the partitions' abstracts and timing views are the files that the runs judged
    judged = {recorded for level in levels_of(arguments)
              for recorded in sign_off_report(arguments, level).get("inputs", {}).values()}
    views = [handoff / "gds" / f"{arguments.top}.gds"]
    for level in arguments.partitions:
        views.append(handoff / "lef" / f"{level}.lef")
        views.extend(handoff / "lib" / f"{level}.{corner}.lib" for corner in CORNERS)
    for view in views:
        if digest(view) not in judged:
            raise HandoffError(f"{view} is not a file that a sign-off run read")
    lines.append(f"{len(views)} views are files that the sign-off runs read")

    for level in levels_of(arguments):
        ports = port_bits(netlist, level)
        check_lef(handoff / "lef" / f"{level}.lef", level, ports, lines)
        check_libraries(handoff, level, ports, lines)
    check_gds(handoff / "gds" / f"{arguments.top}.gds", arguments.top, arguments.partitions, lines)

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "views.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def check_lef(path, level, ports, lines):
    text = path.read_text()
    if not re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$", text, re.M):
        raise HandoffError(f"{path} has no macro {level}")
    pins = set()
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            pins.add(match.group(1))
    if pins != ports:
        raise HandoffError(f"{path}: pins differ from the netlist's ports "
                           f"(only in the abstract: {sorted(pins - ports)[:5]}, only in the netlist: {sorted(ports - pins)[:5]})")
    lines.append(f"abstract {path.name}: macro {level}, {len(pins)} signal pins, as the netlist's ports")


def delay_mean(text):
    values = []
    for group in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                           group.group(1).split("values", 1)[-1])]
    if not values:
        raise HandoffError("a timing view holds no delay table")
    return sum(values) / len(values)


def check_libraries(handoff, level, ports, lines):
    means = {}
    for corner in CORNERS:
        path = handoff / "lib" / f"{level}.{corner}.lib"
        text = path.read_text()
        if not re.search(r'^\s*cell\s*\(\s*"?' + re.escape(level) + r'"?\s*\)', text, re.M):
            raise HandoffError(f"{path} has no cell {level}")
        conditions = [re.search(name + r"\s*:\s*(-?[\d.]+)", text) for name in ("nom_voltage", "nom_temperature")]
        if None in conditions:
            raise HandoffError(f"{path} states no voltage or temperature")
        voltage, temperature = (float(match.group(1)) for match in conditions)
        if (voltage, temperature) != CORNER_CONDITIONS[corner]:
            raise HandoffError(f"{path} is written at {voltage} V and {temperature} C, not at {corner}")
        pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))
        if pins != ports:
            raise HandoffError(f"{path}: pins differ from the netlist's ports")
        means[corner] = delay_mean(text)
    # With several corners loaded in one session, every view got the slow corner's delays.
    if not means["SS"] > means["TT"] > means["FF"]:
        raise HandoffError(f"{level}'s timing views do not slow down from FF to SS: {means}")
    lines.append(f"timing views of {level}: " + ", ".join(
        f"{corner} mean delay {means[corner]:.1f} ps" for corner in CORNERS) + ", each at its corner's voltage and temperature")


def check_gds(path, top, partitions, lines):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise HandoffError(f"{path} has the top cells {tops}, not {top} alone")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not name.startswith("fakeram")]
    if unexpected:
        raise HandoffError(f"{path}: cells without layout: {unexpected[:10]}")
    for partition in partitions:
        cell = layout.cell(partition)
        if cell is None or cell.child_cells() == 0:
            raise HandoffError(f"{path}: {partition} is not merged")
    placed = {partition: 0 for partition in partitions}
    for instance in layout.cell(top).each_inst():
        if instance.cell.name in placed:
            placed[instance.cell.name] += 1
    lines.append(f"GDS: top {top}, " + ", ".join(f"{count} x {name}" for name, count in placed.items())
                 + f" merged, {len(empty)} SRAM cells empty ({', '.join(empty)})")


# timing comparisons

def read_record(path):
    record = {"ports": {}}
    for line in readable(path).read_text().splitlines():
        words = line.split()
        if words[0] == "worst":
            record["setup"], record["hold"] = float(words[2]), float(words[4])
        elif words[0] == "port":
            record["ports"][words[1]] = (words[3], words[5])
    return record


def number(text):
    return None if text == "none" else float(text)


def port_difference(first, second):
    if first["ports"].keys() != second["ports"].keys():
        raise HandoffError("the two records time different ports")
    worst = 0.0
    for port, slacks in first["ports"].items():
        for a, b in zip(slacks, second["ports"][port]):
            a, b = number(a), number(b)
            if (a is None) != (b is None):
                return float("inf"), port
            if a is not None and abs(a - b) > worst:
                worst, where = abs(a - b), port
    return worst, (where if worst else "")


def read_flat(path):
    match = re.search(r"setup\s+(-?[\d.]+) ps.*hold\s+(-?[\d.]+) ps", readable(path).read_text())
    if not match:
        raise HandoffError(f"{path} holds no flat figures")
    return float(match.group(1)), float(match.group(2))


def verdict(differences):
    return "pass" if all(abs(value) <= TOLERANCE_PS for value in differences) else "FAIL"


def compare(arguments):
    work = Path(arguments.work)
    lines = ["Hand-off checks", "", "Views", ""]
    lines += [f"- {line}" for line in readable(work / "views.txt").read_text().splitlines()]
    failed = False

    lines += ["", f"Constraints: hand-off netlist, parasitics and constraints against the sign-off run, within {TOLERANCE_PS:.0f} ps", ""]
    header = (f"{'level':14} {'mode':5} {'corner':6} {'reference':24} {'setup':>9} {'hold':>9} {'hand-off setup':>15} "
              f"{'hold':>9} {'ports':>6} {'set apart':>10} {'port diff':>10}  result")
    lines += [header, "-" * len(header)]
    for level in levels_of(arguments):
        report = sign_off_report(arguments, level)
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}"
                committed = read_record(work / f"{name}.committed.txt")
                handoff = read_record(work / f"{name}.handoff.txt")
                apart = readable(work / f"{name}.adjusted").read_text().split()
                port_worst, port = port_difference(committed, handoff)
                if level == arguments.top:
                    flat = Path(arguments.flat_reports) / f"flat_{mode}_{corner}.txt"
                    if corner in ("SS", "FF"):
                        reference = ("flat run", *read_flat(flat))
                    else:
                        reference = ("committed, flat session", committed["setup"], committed["hold"])
                else:
                    figures = report.get("figures", {})
                    keys = [f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold")]
                    if any(key not in figures for key in keys):
                        raise HandoffError(f"the sign-off run of {level} gives no {' or '.join(keys)}")
                    reference = ("sign-off run", figures[keys[0]] * 1000, figures[keys[1]] * 1000)
                differences = [handoff["setup"] - reference[1], handoff["hold"] - reference[2],
                               handoff["setup"] - committed["setup"], handoff["hold"] - committed["hold"], port_worst]
                result = verdict(differences)
                failed |= result != "pass"
                lines.append(f"{level:14} {mode:5} {corner:6} {reference[0]:24} {reference[1]:9.3f} {reference[2]:9.3f} "
                             f"{handoff['setup']:15.3f} {handoff['hold']:9.3f} {len(handoff['ports']):6d} "
                             f"{apart[0]:>4} {float(apart[1]):5.1f} {port_worst:10.3f}  {result}{'' if result == 'pass' else ' ' + port}")

    lines += ["", "Flat timing (make flat-timing) from the hand-off folder alone against the sign-off run's flat run", ""]
    header = f"{'mode':5} {'corner':6} {'sign-off setup':>15} {'hold':>9} {'hand-off setup':>15} {'hold':>9}  result"
    lines += [header, "-" * len(header)]
    for mode in MODES:
        for corner in ("SS", "FF"):
            reference = read_flat(Path(arguments.flat_reports) / f"flat_{mode}_{corner}.txt")
            handoff = read_flat(work / "flat" / f"flat_{mode}_{corner}.txt")
            result = verdict([handoff[0] - reference[0], handoff[1] - reference[1]])
            failed |= result != "pass"
            lines.append(f"{mode:5} {corner:6} {reference[0]:15.1f} {reference[1]:9.1f} {handoff[0]:15.1f} {handoff[1]:9.1f}  {result}")

    lines += ["", "The port difference is the largest change of any port's setup or hold slack between the committed",
              "constraints and the hand-off constraints in the same session. Set apart counts the ports whose delays",
              "were set from their slack rather than from the reference arrival, and the largest such change in ps.",
              "The engine is timed flat, as the flat run times it. Its TT corner has no sign-off figure and is held",
              "to the committed constraints alone."]
    (Path(arguments.handoff) / "checks.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        raise HandoffError("the hand-off views do not time as the sign-off run did")


DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[\d.]+) (-clock .* -add_delay -source_latency_included) "
                   r"\[get_ports \{([^}]*)\}\]$")


def adjust(arguments):
    """Sets the delays of each port whose slack under the written constraints differs from its slack under the
    committed ones, in the same session, by that difference. The timer can read a reference pin's arrival
    otherwise than as a number, and credits clock reconvergence pessimism against it."""
    work = Path(arguments.work)
    name = arguments.name
    sdc = Path(arguments.handoff) / "sdc" / f"{name}.sdc"
    committed = read_record(work / f"{name}.committed.txt")
    timed = read_record(work / f"{name}.timed.txt")
    if committed["ports"].keys() != timed["ports"].keys():
        raise HandoffError(f"{name}: the two records time different ports")
    lines = sdc.read_text().splitlines()
    written = set()
    for line in lines:
        match = DELAY.match(line)
        if match:
            side = "-max" if " -max " in f" {match.group(3)} " else "-min"
            written |= {(port, side) for port in match.group(4).split()}

    # Only a written delay is set. Any other port, a clock port for one, follows the ports whose paths it holds.
    shifts = {}
    for port, (setup, hold) in committed["ports"].items():
        for side, before, after in (("-max", setup, timed["ports"][port][0]), ("-min", hold, timed["ports"][port][1])):
            before, after = number(before), number(after)
            if (port, side) in written and before is not None and after is not None and abs(before - after) > 0.005:
                shifts[(port, side)] = before - after
    if not shifts:
        shutil.copyfile(work / f"{name}.timed.txt", work / f"{name}.handoff.txt")
        (work / f"{name}.adjusted").write_text("0 0.000\n")
        print(f"handoff: {name}: every port times as under the committed constraints")
        return

    output = []
    for line in lines:
        match = DELAY.match(line)
        if not match:
            output.append(line)
            continue
        command, value, options, ports = match.group(1), float(match.group(2)), match.group(3), match.group(4).split()
        side = "-max" if " -max " in f" {options} " else "-min"
        groups = {}
        # A set delay is rounded to 0.01 ps, which keeps ports whose slacks moved alike on one line.
        for port in ports:
            shift = shifts.get((port, side))
            if shift is None:
                plain = f"{value:.3f}"
            else:
                plain = f"{value - shift if side == '-max' else value + shift:.2f}"
            groups.setdefault(plain, []).append(port)
        for plain, members in groups.items():
            output.append(f"{command} {plain} {options} [get_ports {{{' '.join(members)}}}]")
    largest = max(abs(shift) for shift in shifts.values())
    ports = len({port for port, side in shifts})
    note = [f"# The delays of {ports} ports differ from that by up to {largest:.3f} ps: each keeps the setup and hold",
            "# slack that the committed constraints gave it in the same session, where the timer also credited clock",
            "# reconvergence pessimism against the reference register or read its other arrival."]
    header = next(index for index, line in enumerate(output) if not line.startswith("#"))
    output[header:header] = note
    sdc.write_text("\n".join(output) + "\n")
    (work / f"{name}.adjusted").write_text(f"{ports} {largest:.3f}\n")
    print(f"handoff: {name}: delays of {ports} ports set by up to {largest:.3f} ps")


def check_flat_run(arguments):
    """The sign-off run's flat run must be newer than every level's sign-off run."""
    newest = max((run_folder(arguments, level) / "layout" / "final.v").stat().st_mtime for level in levels_of(arguments))
    for mode in MODES:
        for corner in ("SS", "FF"):
            path = readable(Path(arguments.flat_reports) / f"flat_{mode}_{corner}.txt")
            if path.stat().st_mtime < newest:
                raise HandoffError(f"{path} is older than the sign-off runs: run make flat-timing first")


def manifest(arguments):
    handoff = Path(arguments.handoff)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"],
                             capture_output=True, text=True, check=True).stdout.strip()
    lines = [f"commit {commit}{' with uncommitted changes' if changed else ''}"]
    netlist = readable(handoff / "netlist" / f"{arguments.top}.v").read_text()
    for partition in arguments.partitions:
        instances = re.findall(r"^\s*" + re.escape(partition) + r"\s+(\S+)\s*\(", netlist, re.M)
        lines.append(f"spef/{partition}.CORNER.spef is read with -path for each of {', '.join(instances)}")
    lines.append("")
    for path in sorted(handoff.rglob("*")):
        if path.is_file() and path.name != "MANIFEST":
            lines.append(f"{path.stat().st_size:>12} {path.relative_to(handoff)}")
    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["collect", "flat-run", "adjust", "compare", "manifest"])
    parser.add_argument("--name", help="LEVEL.MODE.CORNER of the constraints to adjust")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work")
    parser.add_argument("--layout", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--runs", nargs="+", default=[], help="LEVEL=FOLDER of each level's sign-off run")
    parser.add_argument("--flat-reports")
    parser.add_argument("--top", default="pewter_ttc")
    parser.add_argument("--partitions", nargs="+", default=["pewter_lane", "pewter_ingest"])
    arguments = parser.parse_args()
    steps = {"collect": collect, "flat-run": check_flat_run, "adjust": adjust, "compare": compare, "manifest": manifest}
    try:
        steps[arguments.step](arguments)
    except HandoffError as error:
        print(f"handoff: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
