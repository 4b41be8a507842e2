"""Summarizes the checks that scripts/port_reference_trace.tcl reported at output ports whose delay counts from a
reference register: for each report and port, the capture clock's arrival at the reference register (after the
capture edge), the clock reconvergence credit and the slack, for setup (max) and hold (min).

Usage: port_reference_trace.py REPORT...   Exits with an error on a report without paths or a path it can't read.
"""
import re
import sys
from pathlib import Path

NUMBER = r"(-?\d+(?:\.\d+)?)"
EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)\s*$")
PIN = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[\^v] (\S+) \((\S+)\)\s*$")
UNCERTAINTY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock uncertainty\s*$")
CRPR = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock reconvergence pessimism\s*$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)\s*$")


class TraceError(Exception):
    pass


def paths(text, name):
    blocks = text.split("Startpoint:")[1:]
    if not blocks:
        raise TraceError(f"{name}: no path")
    for block in blocks:
        lines = block.splitlines()
        endpoint = re.search(r"^Endpoint: (\S+) \(output port", block, re.M)
        kind = re.search(r"^Path Type: (max|min)$", block, re.M)
        if not endpoint or not kind:
            raise TraceError(f"{name}: a path without an output endpoint or a path type")
        arrival_end = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if arrival_end is None:
            raise TraceError(f"{name}: {endpoint.group(1)} has no data arrival time")
        edge = None
        reference = None
        crpr = None
        slack = None
        for line in lines[arrival_end + 1:]:
            if edge is None:
                match = EDGE.match(line)
                if match:
                    edge = float(match.group(2))
                continue
            if UNCERTAINTY.match(line) and reference is None:
                raise TraceError(f"{name}: {endpoint.group(1)} has no reference pin before the uncertainty")
            match = PIN.match(line)
            if match and crpr is None:
                reference = (match.group(3), float(match.group(2)))
                continue
            match = CRPR.match(line)
            if match:
                crpr = float(match.group(1))
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                break
        if edge is None or reference is None or slack is None:
            raise TraceError(f"{name}: {endpoint.group(1)} ({kind.group(1)}): capture edge, reference pin or slack not read")
        yield endpoint.group(1), kind.group(1), reference[0], reference[1] - edge, crpr or 0.0, slack


def main(arguments):
    if not arguments:
        raise TraceError("no report named")
    print(f"{'report':<28} {'port':<14} {'check':<5} {'reference arrival':>17} {'credit':>7} {'slack':>8}  reference register")
    for argument in arguments:
        path = Path(argument)
        if not path.is_file():
            raise TraceError(f"{argument}: no such report")
        for port, kind, pin, arrival, crpr, slack in paths(path.read_text(), path.name):
            check = "setup" if kind == "max" else "hold"
            print(f"{path.stem:<28} {port:<14} {check:<5} {arrival:>14.2f} ps {crpr:>7.2f} {slack:>8.2f}  {pin}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except TraceError as error:
        sys.exit(f"port_reference_trace: {error}")
