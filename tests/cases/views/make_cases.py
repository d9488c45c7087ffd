#!/usr/bin/env python3
"""Write the faulty copies of the views that the view checks are tested on."""

import os
import re
import sys
from pathlib import Path


def link_all(views, folder):
    folder.mkdir(parents=True)
    for path in sorted(views.glob(f"{name}*")):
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


arguments = sys.argv[1:]
name = "brenta_era"
if arguments[:1] == ["--name"]:
    name = arguments[1]
    arguments = arguments[2:]
views = Path(arguments[0])
cases = Path(arguments[1])

pin_removed = cases / "pin_removed"
link_all(views, pin_removed)
(pin_removed / f"{name}_TT.lib").unlink()
text = (views / f"{name}_TT.lib").read_text()
(pin_removed / f"{name}_TT.lib").write_text(remove_pin(text, "pcs_valid"))

swapped = cases / "corners_swapped"
link_all(views, swapped)
for corner, other in (("SS", "FF"), ("FF", "SS")):
    (swapped / f"{name}_{corner}.lib").unlink()
    (swapped / f"{name}_{corner}.lib").symlink_to(
        os.path.relpath((views / f"{name}_{other}.lib").resolve(), swapped.resolve()))

lef = (views / f"{name}.lef").read_text()

m8_obstruction = cases / "lef_m8"
link_all(views, m8_obstruction)
(m8_obstruction / f"{name}.lef").unlink()
changed = re.sub(r"^(  OBS\n)", r"\1    LAYER M8 ;\n     RECT  10 10 20 20 ;\n", lef, count=1, flags=re.MULTILINE)
if changed == lef:
    sys.exit("make_cases: no OBS in the LEF")
(m8_obstruction / f"{name}.lef").write_text(changed)

pin_moved = cases / "lef_pin_moved"
link_all(views, pin_moved)
(pin_moved / f"{name}.lef").unlink()
changed = re.sub(r"(^  PIN ing_valid\n(?:.*\n)*?      LAYER )M4( ;)", r"\1M6\2", lef, count=1, flags=re.MULTILINE)
if changed == lef:
    sys.exit("make_cases: no M4 shape on pin ing_valid in the LEF")
(pin_moved / f"{name}.lef").write_text(changed)
