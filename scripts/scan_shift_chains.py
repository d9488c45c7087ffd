#!/usr/bin/env python3
"""Check the scan stitch's chain list against a netlist and write the tables of the scan shift testbench."""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.MULTILINE)

# every scan flop of the kit captures SI on the rising edge (SDFH) or the falling edge (SDFL), and
# shifts out QN, so each stage inverts
RISING_SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_[A-Z]+$")
FALLING_SCAN_FLOP = re.compile(r"^SDFLx\d+_ASAP7_75t_[A-Z]+$")


def fail(message):
    sys.exit(f"scan shift chains: {message}")


def read_rows(path, fields, pattern):
    if not path.is_file():
        fail(f"no chain file {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.fullmatch(line.strip())
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}', expected {fields}")
        rows.append((number, match.groups()))
    if not rows:
        fail(f"{path} lists no chains")
    return rows


def netlist_flops(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    ports = SCAN_PORT.search(text)
    if not ports:
        fail(f"{path} has no scan_in bus")
    cells = {}
    references = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            name = match.group(2).lstrip("\\")
            cells[name] = match.group(1)
            references[name] = match.group(2) + (" " if match.group(2).startswith("\\") else "")
    return int(ports.group(1)) + 1, cells, references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="index, length and clock of each chain")
    parser.add_argument("--flops", required=True, type=pathlib.Path, help="index, position and flop of each stage")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--margin", type=int, default=320, help="shift cycles beyond the longest chain")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="chain table")
    parser.add_argument("--probes", required=True, type=pathlib.Path, help="checks of every stage")
    args = parser.parse_args()

    port_count, cells, references = netlist_flops(args.netlist)

    # chain summary
    summary = {}
    for number, (index, length, clock) in read_rows(args.chains, "INDEX LENGTH CLOCK",
                                                    re.compile(r"(\d+)\s+(\d+)\s+(core_clk|ring_clk)")):
        index = int(index)
        if index in summary:
            fail(f"{args.chains}:{number}: chain {index} is listed twice")
        if index >= port_count:
            fail(f"{args.chains}:{number}: chain {index} has no scan_in port (the netlist has {port_count})")
        summary[index] = (int(length), clock)

    # stages of each chain
    stages = collections.defaultdict(dict)
    seen = {}
    for number, (index, position, name) in read_rows(args.flops, "INDEX POSITION FLOP",
                                                     re.compile(r"(\d+)\s+(\d+)\s+(\S+)")):
        index, position = int(index), int(position)
        if index not in summary:
            fail(f"{args.flops}:{number}: chain {index} is not in {args.chains}")
        if position in stages[index]:
            fail(f"{args.flops}:{number}: chain {index} has two flops at position {position}")
        if name in seen:
            fail(f"{args.flops}:{number}: {name} is already in chain {seen[name]}")
        seen[name] = index
        cell = cells.get(name)
        if cell is None:
            fail(f"{args.flops}:{number}: {name} is not in {args.netlist}, so the chain list is stale")
        if FALLING_SCAN_FLOP.match(cell):
            fail(f"{args.flops}:{number}: {name} is a {cell}, and the shift expectation covers rising-edge "
                 "scan flops only")
        if not RISING_SCAN_FLOP.match(cell):
            fail(f"{args.flops}:{number}: {name} is a {cell}, not a scan flop")
        stages[index][position] = name

    for index, (length, clock) in summary.items():
        if sorted(stages[index]) != list(range(length)):
            fail(f"chain {index} has {len(stages[index])} flops in {args.flops} at positions that are not "
                 f"0 to {length - 1}, as {args.chains} gives")

    unchained = sorted(name for name, cell in cells.items()
                       if (RISING_SCAN_FLOP.match(cell) or FALLING_SCAN_FLOP.match(cell)) and name not in seen)
    if unchained:
        fail(f"{len(unchained)} scan flops of {args.netlist} are in no chain, {unchained[0]} among them")

    # chain table
    longest = max(length for length, _ in summary.values())
    lengths = [summary.get(index, (0, ""))[0] for index in range(port_count)]
    lines = [
        f"localparam int SCAN_CHAINS = {port_count};",
        f"localparam int SCAN_CYCLES = {longest + args.margin};",
        f"localparam int SCAN_FLOPS = {len(seen)};",
        "localparam int chain_length [SCAN_CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit chain_inverts [SCAN_CHAINS] = '{" + ", ".join(str(length % 2) for length in lengths) + "};",
        "",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))

    # a probe of each stage's QN, by the flop's name in the netlist, one function a chain
    probes = []
    for index in sorted(summary):
        probes.append(f"function automatic void probe_chain_{index}(int n);")
        for position in range(summary[index][0]):
            name = stages[index][position]
            probes.append(f'  probe({index}, {position}, "{name}", dut.{references[name]}.QN, n);')
        probes.append("endfunction")
        probes.append("")
    probes.append("function automatic void probe_chains(int n);")
    probes.extend(f"  probe_chain_{index}(n);" for index in sorted(summary))
    probes.append("endfunction")
    probes.append("")
    args.probes.parent.mkdir(parents=True, exist_ok=True)
    args.probes.write_text("\n".join(probes))
    print(f"scan shift chains: {len(summary)} chains, {len(seen)} flops, longest {longest}, in {args.out}")


if __name__ == "__main__":
    main()
