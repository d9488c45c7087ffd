#!/usr/bin/env python3
"""Write the two faulty copies of the views that the view check is tested on."""

import os
import re
import sys
from pathlib import Path


def link_all(views, folder):
    folder.mkdir(parents=True)
    for path in sorted(views.glob("brenta_era*")):
        if path.is_file():
            (folder / path.name).symlink_to(os.path.relpath(path.resolve(), folder.resolve()))


def remove_pin(text, name):
    start = re.search(rf'^(\s*)pin\("{re.escape(name)}"\) {{\n', text, re.MULTILINE)
    if not start:
        sys.exit(f"make_cases: no pin {name} in the Liberty file")
    depth = 0
    for position in range(start.end() - 2, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start.start()] + text[position + 2:]
    sys.exit(f"make_cases: pin {name} is not closed")


views = Path(sys.argv[1])
cases = Path(sys.argv[2])

pin_removed = cases / "pin_removed"
link_all(views, pin_removed)
(pin_removed / "brenta_era_TT.lib").unlink()
text = (views / "brenta_era_TT.lib").read_text()
(pin_removed / "brenta_era_TT.lib").write_text(remove_pin(text, "pcs_valid"))

swapped = cases / "corners_swapped"
link_all(views, swapped)
for name, other in (("SS", "FF"), ("FF", "SS")):
    (swapped / f"brenta_era_{name}.lib").unlink()
    (swapped / f"brenta_era_{name}.lib").symlink_to(
        os.path.relpath((views / f"brenta_era_{other}.lib").resolve(), swapped.resolve()))
