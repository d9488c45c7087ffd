#!/usr/bin/env python3
"""Round decisions and the round check of the post-route timing ECO."""

import argparse
import math
import sys

CORNERS = ("slow", "typical", "fast")
KINDS = ("scan_input", "port_input", "register", "macro_input", "port_output")


class ReportError(Exception):
    pass


def number(text, where):
    if text in ("INF", "-INF"):
        return float(text.replace("INF", "inf"))
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: {text!r} is not a number") from None


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"can't read {path}: {error.strerror}") from None
    report = {"path": path, "setup": {}, "hold": {}, "checks": []}
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key in ("round", "cells", "eco_cells", "overflow_edges", "overflow_tracks") and len(fields) == 2:
            report[key] = int(number(fields[1], where))
        elif key in ("cell_area_um2", "wire_length_um") and len(fields) == 2:
            report[key] = number(fields[1], where)
        elif key in ("layout", "spef") and len(fields) == 2:
            report[key] = fields[1]
        elif key == "power_mw" and len(fields) == 3:
            report["power_mw"] = number(fields[2], where)
        elif key in ("setup_wns_ps", "hold_wns_ps") and len(fields) == 3 and fields[1] in CORNERS:
            report[key[:key.index("_")]][fields[1]] = number(fields[2], where)
        elif key == "hold_listed_below_ps" and len(fields) == 2:
            report["listed_below"] = number(fields[1], where)
        elif key == "hold_check" and len(fields) == 7 and fields[1] in CORNERS and fields[2] in KINDS \
                and fields[5] == "from":
            report["checks"].append((fields[1], fields[2], number(fields[3], where), fields[4]))
        else:
            raise ReportError(f"{where}: can't read {line!r}")
    for key in ("round", "cells", "eco_cells", "overflow_edges", "overflow_tracks", "cell_area_um2", "wire_length_um",
                "power_mw", "listed_below"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    for corner in CORNERS:
        for kind in ("setup", "hold"):
            if corner not in report[kind]:
                raise ReportError(f"{path}: no {kind} slack at {corner}")
    return report


def under(report, limit):
    if limit > report["listed_below"]:
        raise ReportError(f"{report['path']} lists hold checks under {report['listed_below']} ps only, not {limit}")
    return [check for check in report["checks"] if check[2] < limit]


def misses(report, start, args, limit):
    found = []
    for corner, kind, slack, endpoint in under(report, limit):
        found.append(f"hold {slack:+.2f} ps at {corner} on {endpoint} ({kind}), under {limit} ps")
    for corner in CORNERS:
        if report["hold"][corner] < limit:
            found.append(f"hold WNS {report['hold'][corner]:+.2f} ps at {corner}, under {limit} ps")
    if report["setup"]["slow"] < args.setup_bound:
        found.append(f"setup WNS {report['setup']['slow']:+.2f} ps at slow, under {args.setup_bound} ps")
    if start is not None and report["overflow_edges"] > start["overflow_edges"]:
        found.append(f"{report['overflow_edges']} overflow edges against {start['overflow_edges']} at the start")
    if report["overflow_tracks"] > args.overflow_bound:
        found.append(f"{report['overflow_tracks']} overflow tracks, over the bound of {args.overflow_bound}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("next", "best", "check", "bound"))
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--start", help="the report of the ECO start")
    parser.add_argument("--goal", type=float, default=10.0, help="hold slack goal, ps")
    parser.add_argument("--edit-below", type=float, default=11.0, help="hold slack under which a round edits, ps")
    parser.add_argument("--setup-bound", type=float, default=62.0, help="functional setup bound at SS, ps")
    parser.add_argument("--overflow-bound", type=int, default=5, help="overflow tracks allowed")
    parser.add_argument("--margin", type=float, default=5.0, help="setup kept for rerouting by bound, ps")
    args = parser.parse_args()

    try:
        return decide(args)
    except ReportError as error:
        print(f"eco check: FAIL {error}")
        return 1


def decide(args):
    reports = [read_report(path) for path in args.reports]

    # bound: the start's setup WNS at SS less the rerouting margin, never below zero
    if args.action == "bound":
        if len(reports) != 1:
            print("eco check: FAIL bound takes the start's report alone")
            return 1
        print(f"{max(0.0, math.floor((reports[0]['setup']['slow'] - args.margin) * 100) / 100):.2f}")
        return 0
    start = read_report(args.start) if args.start else None

    # next: another round is needed unless the last layout already meets every aim
    if args.action == "next":
        found = misses(reports[-1], start, args, args.edit_below)
        print("another round" if found else "done")
        return 0

    # best: fewest checks under the goal, then the better hold, among rounds that keep setup and overflow
    if args.action == "best":
        def rank(report):
            kept = report["setup"]["slow"] >= args.setup_bound and report["overflow_tracks"] <= args.overflow_bound
            if start is not None:
                kept = kept and report["overflow_edges"] <= start["overflow_edges"]
            return (not kept, len(under(report, args.goal)), len(under(report, args.edit_below)),
                    -min(report["hold"].values()), report["round"])
        print(min(reports, key=rank)["path"])
        return 0

    if len(reports) != 1 or start is None:
        print("eco check: FAIL check takes the kept round's report and --start")
        return 1
    report = reports[0]
    found = misses(report, start, args, args.goal)
    for line in found:
        print(f"  {line}")
    verdict = "FAIL" if found else "PASS"
    print(f"eco check: {verdict} round {report['round']}: {len(under(report, args.goal))} hold checks under {args.goal} ps, "
          f"setup {report['setup']['slow']:+.2f} ps at slow, overflow {report['overflow_edges']} edges "
          f"({start['overflow_edges']} at the start), {report['eco_cells']} cells added")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
