#!/usr/bin/env python3
"""Copies SystemVerilog sources into a folder with every module and package that they define renamed,
so that a second release of the engine can share one simulation with the first."""

import argparse
import pathlib
import re
import sys

DEFINITION = re.compile(r'^\s*(?:module|package)\s+(\w+)', re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--suffix', required=True, help='appended to every module and package name')
    parser.add_argument('--output', required=True, help='folder for the renamed copies')
    parser.add_argument('--list', required=True, help='file list of the copies, in the order given')
    parser.add_argument('sources', nargs='+')
    args = parser.parse_args()

    texts = {pathlib.Path(source): pathlib.Path(source).read_text() for source in args.sources}
    names = set()
    for text in texts.values():
        names.update(DEFINITION.findall(text))
    if not names:
        sys.exit('rename.py: the sources define no module or package')

    # longest names first, so that no name stops at a shorter one inside it
    pattern = re.compile(r'\b(' + '|'.join(sorted(names, key=len, reverse=True)) + r')\b')
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    copies = []
    for source, text in texts.items():
        copy = output / (source.stem + args.suffix + source.suffix)
        if copy in copies:
            sys.exit(f'rename.py: two sources are named {source.name}')
        copy.write_text(pattern.sub(lambda match: match.group(1) + args.suffix, text))
        copies.append(copy)

    # the renamed copies must define exactly the renamed names and nothing else
    defined = set()
    for copy in copies:
        defined.update(DEFINITION.findall(copy.read_text()))
    if defined != {name + args.suffix for name in names}:
        sys.exit('rename.py: the copies do not define the renamed modules and packages')
    pathlib.Path(args.list).write_text(''.join(f'{copy}\n' for copy in copies))
    print(f'rename.py: {len(names)} modules and packages of {len(copies)} files renamed with {args.suffix}')


if __name__ == '__main__':
    main()
