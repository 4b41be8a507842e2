"""Writes the sign-off verdict listing of each level from the printed output of make signoff: every check's
result line, the mutant survivors that the mutants check notes, the figures and the verdict, without the
other notes.

Usage: verdict_listing.py LOG RUN COMMIT OUTDIR LEVEL...
Stops with an error if a level has no verdict in LOG or printed a check line twice.
"""
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(PASS|FAIL|ERROR|N/A|OPEN)\s{2,}(\S+)\s")
VERDICT = re.compile(r"^SIGNOFF (\S+) (\S+):")
SURVIVOR = re.compile(r"^\s+note: survivor \d+ ")


def main(log, run, commit, outdir, levels):
    lines = Path(log).read_text(errors="replace").splitlines()
    blocks = {}
    start = 0
    for index, line in enumerate(lines):
        match = VERDICT.match(line)
        if not match:
            continue
        level = match.group(2)
        block = [text for text in lines[start:index]
                 if CHECK.match(text) or SURVIVOR.match(text) or text.startswith("figures: ")]
        names = [CHECK.match(text).group(2) for text in block if CHECK.match(text)]
        if len(names) != len(set(names)):
            sys.exit(f"verdict_listing: {level} printed a check twice in {log}")
        if level in blocks:
            sys.exit(f"verdict_listing: {level} has two verdicts in {log}")
        blocks[level] = block + [line]
        start = index + 1
    for level in levels:
        if level not in blocks:
            sys.exit(f"verdict_listing: no verdict of {level} in {log}")
        header = f"# {level}: written by scripts/verdict_listing.py from the output of make signoff, run {run}, commit {commit}"
        Path(outdir, f"{level}.txt").write_text("\n".join([header] + blocks[level]) + "\n")
        print(f"{level}: {blocks[level][-1]}")


if __name__ == "__main__":
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
