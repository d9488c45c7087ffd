#!/usr/bin/env python3
"""Copy a netlist with one scan chain broken in mid-chain, or the chain list with two flops swapped,
for the tests of the scan shift check."""

import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"scan shift break: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--flops", required=True, type=pathlib.Path, help="index, position and flop of each stage")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--mode", choices=("short", "open", "order"), default="short",
                        help="short: a flop takes the scan input of the flop before it, which drops out; "
                             "open: a flop takes its scan input from an undriven wire; "
                             "order: the chain list, not the netlist, has the two flops swapped")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    for path in (args.netlist, args.flops):
        if not path.is_file():
            fail(f"no file {path}")
    members = {}
    for line in args.flops.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and int(fields[0]) == args.chain:
            members[int(fields[1])] = fields[2]
    if len(members) < 3:
        fail(f"chain {args.chain} has {len(members)} flops in {args.flops}, too few to cut")
    position = len(members) // 2
    skipped, target = members[position - 1], members[position]

    if args.mode == "order":
        swapped = []
        for line in args.flops.read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and int(fields[0]) == args.chain and fields[2] in (skipped, target):
                line = f"{fields[0]} {fields[1]} {target if fields[2] == skipped else skipped}"
            swapped.append(line)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(swapped) + "\n")
        print(f"scan shift break: chain {args.chain} lists {target} at position {position - 1} and {skipped} "
              f"at {position}, the other way round from the netlist")
        return

    text = args.netlist.read_text()

    def scan_input(name):
        escaped = re.escape("\\" + name) if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name)
        match = re.search(r"^\s*SDF\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
        if not match:
            fail(f"{name} is not a scan flop of {args.netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            fail(f"{name} has no SI connection in {args.netlist}")
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1).strip()

    start, end, old = scan_input(target)
    if args.mode == "short":
        _, _, source = scan_input(skipped)
        result = f"{skipped} drops out and the chain is one flop short"
        broken = text[:start] + source + text[end:]
    else:
        source = "scan_shift_open"
        result = "the chain shifts unknown bits from there on"
        declaration = re.search(r"^\s*wire\s", text, re.MULTILINE)
        if not declaration:
            fail(f"{args.netlist} declares no wires")
        broken = (text[:declaration.start()] + f" wire {source};\n" + text[declaration.start():start]
                  + source + text[end:])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(broken)
    print(f"scan shift break: chain {args.chain} position {position} ({target}) takes SI from {source} "
          f"instead of {old}, so {result}")


if __name__ == "__main__":
    main()
