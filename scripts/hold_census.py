#!/usr/bin/env python3
"""Count the hold checks of a sign-off run under given slacks, by mode, corner and endpoint kind."""

import argparse
import collections
import pathlib
import sys

KINDS = ("scan_input", "port_input", "register", "macro_input", "port_output")


def kind_of(endpoint, startpoint, ports, macros):
    if endpoint in ports:
        return "port_output"
    if endpoint.endswith("/SI"):
        return "scan_input"
    if startpoint in ports:
        return "port_input"
    if endpoint.rsplit("/", 1)[0] in macros:
        return "macro_input"
    return "register"


def read_table(path):
    """Worst hold slack of each endpoint in ps, with its startpoint; the ports and macro instances."""
    slacks = {}
    ports = set()
    macros = set()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"hold_census: can't read {path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) > 1:
            ports.add(fields[1])
        elif fields[0] == "macro_pin" and len(fields) > 1:
            macros.add(fields[1].rsplit("/", 1)[0])
        elif fields[0] == "slack" and len(fields) == 7 and fields[1] == "min":
            slack = float(fields[4]) * 1000.0
            endpoint, startpoint = fields[5], fields[6]
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint)
    if not slacks:
        sys.exit(f"hold_census: no hold slack in {path}")
    return slacks, ports, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/brenta_era")
    parser.add_argument("--under", type=float, nargs="+", default=[10.0, 15.0], help="slacks in ps")
    parser.add_argument("--endpoint", action="append", default=[], help="also print this endpoint's slack")
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"hold_census: no timing tables under {timing}")
    print("mode   corner  under_ps  worst_ps  " + "  ".join(f"{kind:>11}" for kind in KINDS) + "  total")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        slacks, ports, macros = read_table(table)
        worst = min(slack for slack, _ in slacks.values())
        for limit in args.under:
            counts = collections.Counter(kind_of(endpoint, start, ports, macros)
                                         for endpoint, (slack, start) in slacks.items() if slack < limit)
            print(f"{mode:6} {corner:7} {limit:8.1f}  {worst:8.2f}  "
                  + "  ".join(f"{counts[kind]:11d}" for kind in KINDS) + f"  {sum(counts.values()):5d}")
        worst_by_kind = {}
        for endpoint, (slack, start) in slacks.items():
            kind = kind_of(endpoint, start, ports, macros)
            if kind not in worst_by_kind or slack < worst_by_kind[kind][0]:
                worst_by_kind[kind] = (slack, endpoint, start)
        for kind in KINDS:
            if kind in worst_by_kind:
                slack, endpoint, start = worst_by_kind[kind]
                print(f"{mode:6} {corner:7} worst {kind}: {slack:+.2f} ps, {endpoint} from {start}")
        for endpoint in args.endpoint:
            if endpoint not in slacks:
                sys.exit(f"hold_census: {endpoint} has no hold check in {table}")
            slack, start = slacks[endpoint]
            print(f"{mode:6} {corner:7} {endpoint} from {start}: {slack:+.2f} ps")


if __name__ == "__main__":
    main()
