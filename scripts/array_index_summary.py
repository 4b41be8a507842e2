#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^ARRAY_INDEX (\S+) (\S+) (\S+) (\S+) entries (\d+) accesses (\d+) used (\d+) highest (-?\d+) "
                  r"outside_used (\d+) outside_unused (\d+) unknown_used (\d+) unknown_unused (\d+)$")
COUNTS = ["accesses", "used", "outside_used", "outside_unused", "unknown_used", "unknown_unused"]

# copies of each unit in the engine, and the arrays and accesses that each copy must report
UNITS = {
    "pewter_ingest_directory": 1,
    "pewter_lane_stream": 8,
    "pewter_ring_queue": 8,
    "pewter_result_stage": 1,
}
EXPECTED = {
    ("pewter_ingest_directory", "entry_present", "job_read"),
    ("pewter_ingest_directory", "entry_base", "job_read"),
    ("pewter_ingest_directory", "entry_count", "job_read"),
    ("pewter_ingest_directory", "entry_present", "release_read"),
    ("pewter_ingest_directory", "entry_count", "release_read"),
    ("pewter_ingest_directory", "entry_present", "write"),
    ("pewter_ingest_directory", "entry_base", "write"),
    ("pewter_ingest_directory", "entry_count", "write"),
    ("pewter_ingest_directory", "entry_present", "clear"),
    ("pewter_lane_stream", "entry_data", "read"),
    ("pewter_lane_stream", "entry_last", "read"),
    ("pewter_lane_stream", "entry_single", "read"),
    ("pewter_lane_stream", "entry_data", "write"),
    ("pewter_lane_stream", "entry_last", "write"),
    ("pewter_lane_stream", "entry_single", "write"),
    ("pewter_ring_queue", "entry", "read"),
    ("pewter_ring_queue", "entry", "write"),
    ("pewter_result_stage", "entry", "read"),
    ("pewter_result_stage", "entry", "write"),
}


def read_run(path, problems):
    rows = {}
    lines = open(path, errors="replace").read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        problems.append(f"{path}: the bench did not pass")
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        instance, unit, array, kind = match.group(1, 2, 3, 4)
        entries, accesses, used, highest = (int(value) for value in match.group(5, 6, 7, 8))
        row = rows.setdefault((unit, array, kind), {"instances": set(), "entries": set(), "highest": -1,
                                                    **{name: 0 for name in COUNTS}})
        row["instances"].add(instance)
        row["entries"].add(entries)
        row["highest"] = max(row["highest"], highest)
        for name, value in zip(COUNTS, (int(value) for value in match.group(6, 7, 9, 10, 11, 12))):
            row[name] += value
    missing = EXPECTED - set(rows)
    if missing:
        problems.append(f"{path}: no report of {', '.join(' '.join(key) for key in sorted(missing))}")
    for key, row in rows.items():
        if len(row["instances"]) != UNITS.get(key[0], 0):
            problems.append(f"{path}: {len(row['instances'])} copies of {' '.join(key)}, expected {UNITS.get(key[0], 0)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", default="")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    problems = []
    total = {}
    for path in arguments.logs:
        for key, row in read_run(path, problems).items():
            into = total.setdefault(key, {"instances": set(), "entries": set(), "highest": -1,
                                          **{name: 0 for name in COUNTS}})
            into["instances"] |= row["instances"]
            into["entries"] |= row["entries"]
            into["highest"] = max(into["highest"], row["highest"])
            for name in COUNTS:
                into[name] += row[name]

    if arguments.title:
        print(arguments.title)
    print(f"{len(arguments.logs)} runs, counts summed over every copy of each unit")
    header = ("unit", "array", "access", "entries", "highest", "accesses", "used",
              "past end used", "past end unused", "unknown used", "unknown unused")
    table = [header]
    for key in sorted(total):
        row = total[key]
        table.append((*key, "/".join(str(value) for value in sorted(row["entries"])), str(row["highest"]),
                      *(str(row[name]) for name in COUNTS)))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(text.ljust(width) if column < 3 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))))

    past_used = sum(row["outside_used"] for row in total.values())
    past_unused = sum(row["outside_unused"] for row in total.values())
    unknown_used = sum(row["unknown_used"] for row in total.values())
    unknown_unused = sum(row["unknown_unused"] for row in total.values())
    for key, row in sorted(total.items()):
        if row["outside_used"] or row["unknown_used"]:
            entries = "/".join(str(value) for value in sorted(row["entries"]))
            problems.append(f"{' '.join(key)}: {row['outside_used']} used accesses past the end of {entries} "
                            f"entries, {row['unknown_used']} by an unknown index")
    print(f"past an array's end: {past_used} used, {past_unused} unused; by an unknown index: {unknown_used} used, "
          f"{unknown_unused} unused")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        print("ARRAY INDEX FAIL")
        return 1
    print("ARRAY INDEX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
