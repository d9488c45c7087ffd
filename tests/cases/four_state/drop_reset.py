#!/usr/bin/env python3
"""Copy an RTL file without the reset assignment of one register."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("--register", required=True)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

lines = args.source.read_text().splitlines(keepends=True)
assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
for number in range(1, len(lines)):
    if assignment.match(lines[number]) and re.match(r"^\s*if \(rst\) begin\s*$", lines[number - 1]):
        del lines[number]
        break
else:
    sys.exit(f"drop reset: no reset assignment of {args.register} in {args.source}")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text("".join(lines))
print(f"drop reset: {args.out} is {args.source} without line {number + 1}, the reset of {args.register}")
