#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = re.compile(r"^SRAM EDGES (\S+) (\S+) deselected=(\d+) unknown=(\d+)")
BENCH = re.compile(r"^bench (\S+): (pass|FAIL)")

# the frame-sum memories open their gate on a superset of the select, so they may see deselected edges
SUPERSET_MACRO = "fakeram7_64x28"


def bench_results(folder):
    results = {}
    summary = folder / "bench.txt"
    if summary.exists():
        for line in summary.read_text().splitlines():
            match = BENCH.match(line)
            if match:
                results[match.group(1)] = match.group(2)
    return results


def edge_counts(log):
    counts = []
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            match = EDGES.match(line)
            if match:
                counts.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    return counts


def judge_gated(bench, counts, macros, exact):
    unknown = sum(count[3] for count in counts)
    if len(counts) != macros:
        return False, f"FAIL, {len(counts)} of {macros} macros reported their edges, bench {bench}"
    exact_counts = [count for count in counts if exact or count[0] != SUPERSET_MACRO]
    superset_counts = [count for count in counts if not exact and count[0] == SUPERSET_MACRO]
    seen = [count for count in exact_counts if count[2] > 0]
    text = f"bench {bench}, deselected edges at {len(seen)} of {len(exact_counts)} macros"
    if seen:
        worst = max(seen, key=lambda count: count[2])
        text += f" ({sum(count[2] for count in seen)} in all, {worst[2]} at {worst[1]})"
    if superset_counts:
        text += (f", {sum(count[2] for count in superset_counts)} at the {len(superset_counts)}"
                 f" frame-sum macros, whose gate opens on a superset of the select")
    text += f", {unknown} edges with an unknown select"
    passed = bench == "pass" and not seen
    return passed, ("pass, " if passed else "FAIL, ") + text


def judge_ungated(bench, counts, macros):
    unknown = sum(count[3] for count in counts)
    if len(counts) != macros:
        return False, f"FAIL, {len(counts)} of {macros} macros reported their edges, bench {bench}"
    seen = [count for count in counts if count[2] > 0]
    text = f"bench {bench}, deselected edges at {len(seen)} of {macros} macros"
    if seen:
        fewest = min(seen, key=lambda count: count[2])
        text += f" ({sum(count[2] for count in seen)} in all, at least {fewest[2]} each)"
    text += f", {unknown} edges with an unknown select"
    caught = len(seen) == macros
    return caught, ("fails as it should, " if caught else "FAIL, not caught, ") + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gated", type=Path, required=True)
    parser.add_argument("--ungated", type=Path, required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--exact-runs", default="")
    parser.add_argument("--macros", type=int, required=True)
    arguments = parser.parse_args()

    runs = arguments.runs.split()
    exact_runs = set(arguments.exact_runs.split())
    gated_bench = bench_results(arguments.gated)
    ungated_bench = bench_results(arguments.ungated)
    gated_passed = True
    ungated_caught = True

    for run in runs:
        counts = edge_counts(arguments.gated / f"{run}.log")
        passed, text = judge_gated(gated_bench.get(run, "not run"), counts, arguments.macros, run in exact_runs)
        gated_passed &= passed
        print(f"sram-x-bench release 2.1 {run}: {text}")

    for run in runs:
        counts = edge_counts(arguments.ungated / f"{run}.log")
        caught, text = judge_ungated(ungated_bench.get(run, "not run"), counts, arguments.macros)
        ungated_caught &= caught
        print(f"sram-x-bench release 2.0 {run}: {text}")

    if gated_passed and ungated_caught:
        print("sram-x-bench: PASS, release 2.1 passes every run with no deselected edge at a gated macro,"
              " and release 2.0's ungated macros see deselected edges in every run")
        return 0
    reasons = []
    if not gated_passed:
        reasons.append("release 2.1 failed a run or clocked a deselected macro")
    if not ungated_caught:
        reasons.append("release 2.0 was not caught, so the bench cannot see a deselected edge")
    print(f"sram-x-bench: FAIL, {' and '.join(reasons)}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
