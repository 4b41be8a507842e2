#!/usr/bin/env python3
"""Signal pins of a DEF as lines of name, layer and box in database units, for a layout to take them over."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"pins_from_def: no PINS section in {arguments.def_file}")

    count = 0
    for entry in section.group(1).split(";"):
        if "+ SPECIAL" in entry or not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not name or len(layer) != 1 or not placed or placed.group(3) != "N":
            sys.exit(f"pins_from_def: cannot read pin entry: {entry.strip()[:120]}")
        layer_name, x1, y1, x2, y2 = layer[0]
        x, y = int(placed.group(1)), int(placed.group(2))
        print(name.group(1), layer_name, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
        count += 1
    if count == 0:
        sys.exit(f"pins_from_def: no signal pins in {arguments.def_file}")


if __name__ == "__main__":
    main()
