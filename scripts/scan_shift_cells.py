#!/usr/bin/env python3
"""Write the kit's cell models under the cell names of a netlist, for gate-level simulation."""

import argparse
import pathlib
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_PATTERN = re.compile(r"^\s*([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_([A-Z]+)\s+\\?\S+\s*\(", re.MULTILINE)
MODULE_PATTERN = re.compile(r"^module\s+(\w+)" + KIT_SUFFIX + r"\b", re.MULTILINE)


def cells_of(netlist):
    used = set()
    for base, flavor in CELL_PATTERN.findall(netlist.read_text()):
        used.add((base, flavor))
    return used


def kit_blocks(model_dir):
    """Split the kit files into cell modules and the text between them (primitives and directives)."""
    modules = {}
    shared = []
    for path in sorted(model_dir.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        position = 0
        for match in re.finditer(r"^module\s.*?^endmodule\s*$", text, re.MULTILINE | re.DOTALL):
            shared.append(text[position:match.start()])
            position = match.end()
            name = MODULE_PATTERN.match(match.group(0))
            if name:
                modules[name.group(1)] = match.group(0)
        shared.append(text[position:])
    return modules, shared


def primitives(shared):
    """Keep each guarded primitive once."""
    found = {}
    for text in shared:
        for match in re.finditer(r"^`ifdef\s+(_udp_def_\w+)\s*$.*?^`endif\s*$", text, re.MULTILINE | re.DOTALL):
            found.setdefault(match.group(1), match.group(0))
    return list(found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--clock-to-q", default="0.02",
                        help="delay in ns on the output of every flop")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"scan shift cells: no netlist {args.netlist}")
    modules, shared = kit_blocks(args.kit)
    if not modules:
        sys.exit(f"scan shift cells: no cell models in {args.kit}")
    used = cells_of(args.netlist)
    missing = sorted(f"{base}_ASAP7_75t_{flavor}" for base, flavor in used if base not in modules)
    if missing:
        sys.exit("scan shift cells: no model for " + " ".join(missing))

    # Without the specify blocks every cell switches in zero time, so a flop output could reach the
    # next flop of a chain in the same time step as its clock edge, through fewer buffers than the
    # clock tree has. A small delay on the outputs of the flops avoids that race. The clock gates
    # keep zero delay, so that gated and free clocks still rise together.
    parts = ["`timescale 1ns/10ps\n"]
    parts.extend(primitives(shared))
    for base, flavor in sorted(used):
        text = modules[base].replace(KIT_SUFFIX, f"_ASAP7_75t_{flavor}")
        if re.search(r"\baltos_dff", text):
            text = re.sub(r"^(\s*)buf\s*\(", rf"\1buf #({args.clock_to_q}) (", text, flags=re.MULTILINE)
        parts.append("`celldefine\n" + text + "\n`endcelldefine\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(parts))
    print(f"scan shift cells: {len(used)} cells of {args.netlist} in {args.out}")


if __name__ == "__main__":
    main()
