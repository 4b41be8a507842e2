#!/usr/bin/env python3
import argparse
import re
import sys

FRAME_BUDGET = 2200
TARGET_FRAMES_PER_S = 480000
STEADY_AFTER = 33
MIN_STEADY = 8

RECORD = re.compile(r"^frame record (\d+): (\d+) cycles after frame record (\d+)(, which ended a window)?$")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")


def fail(message):
    sys.exit(f"measure_summary: {message}")


# Split a testbench log into its measured segments. A segment ends at its FIGURE line, and the
# next one starts at the first frame that the bench queues after it, as the bench counts them.
def segments(path):
    lines = open(path).read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{path} has no BENCH PASS")
    found = []
    records = []
    first_frame = 0
    last_frame = -1
    for line in lines:
        record = RECORD.match(line)
        figure = FIGURE.match(line)
        if record:
            number, interval, before = int(record.group(1)), int(record.group(2)), int(record.group(3))
            if number != before + 1:
                fail(f"{path}: frame record {number} follows {before}")
            records.append((number, interval, bool(record.group(4))))
            last_frame = number
        elif figure and figure.group(1).endswith("frame_cycles"):
            found.append((figure.group(1), int(figure.group(2)), first_frame, records))
            records = []
            first_frame = last_frame + 1
    if not found:
        fail(f"{path} prints no frame cycle figure")
    return found


def steady(name, figure, first_frame, records):
    counted = [interval for number, interval, after_end in records
               if number >= first_frame + STEADY_AFTER and not after_end]
    if len(counted) < MIN_STEADY:
        fail(f"{name}: only {len(counted)} steady frames")
    if max(counted) != figure:
        fail(f"{name}: the frame records give {max(counted)} cycles, the bench's figure {figure}")
    return counted


# A window-end frame counts once every lag holds a frame of its own segment, and only when the
# next frame is of the same segment, since the bench idles between segments.
def window_ends(first_frame, records):
    return [(number - 1, interval) for number, interval, after_end in records
            if after_end and number - 1 >= first_frame + STEADY_AFTER - 1]


CLOCK_HZ = [1.0625e9]


def rate(cycles):
    return CLOCK_HZ[0] / cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="log of +test=workload")
    parser.add_argument("--allmatch", required=True, help="log of +test=allmatch")
    parser.add_argument("--window-end", required=True, help="log of +test=workload with a short window")
    parser.add_argument("--ring", required=True, help="tables of the ring testbench")
    parser.add_argument("--runs", default="", help="line naming the runs and the commit")
    parser.add_argument("--clock-hz", type=float, default=1.0625e9, help="core clock of the grade")
    args = parser.parse_args()
    CLOCK_HZ[0] = args.clock_hz

    rows = []
    workload = segments(args.workload)
    if len(workload) != 1:
        fail(f"{args.workload}: expected one measured segment, found {len(workload)}")
    allmatch = segments(args.allmatch)
    if len(allmatch) != 2 or allmatch[0][0] != "allmatch_frame_cycles":
        fail(f"{args.allmatch}: expected the all-match and interleaved segments")
    for label, run, segment in [("workload, half match", "+test=workload", workload[0]),
                                ("all match", "+test=allmatch", allmatch[0]),
                                ("interleaved, no match", "+test=allmatch", allmatch[1])]:
        name, figure, first_frame, records = segment
        counted = steady(f"{label} ({name})", figure, first_frame, records)
        first = first_frame + STEADY_AFTER
        rows.append((label, run, f"{first}-{first + len(counted) - 1}", len(counted), min(counted),
                     sum(counted) / len(counted), max(counted)))

    ends = []
    for name, figure, first_frame, records in segments(args.window_end):
        ends += window_ends(first_frame, records)
    if not ends:
        fail(f"{args.window_end}: no window end with every lag present")

    print(args.runs)
    print(f"core clock {args.clock_hz / 1e9:g} GHz")
    print()
    print(f"frame cycles, 240-event frames against 32 lags, budget {FRAME_BUDGET}")
    print(f"{'frames':24} {'run':16} {'counted':>9} {'n':>3} {'min':>5} {'mean':>8} {'max':>5} "
          f"{'frames/s at max':>16} {'verdict':>8}")
    worst = 0
    for label, run, span, number, low, mean, high in rows:
        verdict = "pass" if high <= FRAME_BUDGET and rate(high) >= TARGET_FRAMES_PER_S else "FAIL"
        worst = max(worst, high)
        print(f"{label:24} {run:16} {span:>9} {number:3d} {low:5d} {mean:8.1f} {high:5d} {rate(high):16,.0f} "
              f"{verdict:>8}")
    print(f"worst case {worst} cycles, {rate(worst):,.0f} frames/s against {TARGET_FRAMES_PER_S:,}")
    print()
    for frame, cycles in ends:
        print(f"window-end frame {frame}: {cycles} cycles to the next frame record "
              f"({rate(cycles):,.0f} frames/s), +test=workload with a short window")
    print()

    latency = []
    contention = []
    histogram = []
    for line in open(args.ring).read().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "latency" and fields[1] != "bank":
            latency += [int(value) for value in fields[2:]]
        elif fields[0] == "contention" and fields[2] == "all":
            contention.append(line)
        elif fields[0] == "histogram":
            histogram.append(line)
    if len(latency) != 16 * 8:
        fail(f"{args.ring}: {len(latency)} bank latencies, expected 128")
    print(f"bank read latency without contention: {min(latency)} to {max(latency)} cycles "
          f"over {len(latency)} bank and stream pairs")
    print("under contention, all streams (load, returns, min, mean, max):")
    for line in contention:
        print("  " + " ".join(line.split()[1:2] + line.split()[3:]))
    print("returns by latency in cycles:")
    for line in histogram:
        print("  " + " ".join(line.split()[1:]))
    sys.exit(1 if worst > FRAME_BUDGET or rate(worst) < TARGET_FRAMES_PER_S else 0)


if __name__ == "__main__":
    main()
