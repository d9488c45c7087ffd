#!/usr/bin/env python3
"""Set the flow's timing of the final layout beside sign-off's figures for the same layout."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LATENCY_SHARE = 0.10
SLACK_PS = 10.0


def read_flow(folder, errors):
    figures = {}
    for corner in CORNERS:
        path = folder / f"{corner}.txt"
        if not path.is_file():
            errors.append(f"{path}: missing, the flow's timing of corner {corner} did not run")
            continue
        values = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split(None, 1)
            if len(words) != 2:
                errors.append(f"{path}:{number}: unreadable line '{line}'")
                continue
            values[words[0]] = words[1]
        for key in ("latency_mean_ps", "latency_max_ps", "skew_ps", "setup_wns_ps", "hold_wns_ps"):
            try:
                values[key] = float(values[key])
            except (KeyError, ValueError):
                errors.append(f"{path}: no number for {key}")
        figures[corner] = values
    return figures


def read_signoff(path, layout, start, errors):
    if not path.is_file():
        errors.append(f"{path}: missing, run sign-off's timing checks on this layout first")
        return {}
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    # the frozen check's start is an input too, and is the timed layout only when nothing else is
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    timed = [name for name in layouts if start is None or Path(name) != start] or layouts
    if not timed:
        errors.append(f"{path}: names no layout among its inputs")
    elif any(report["inputs"][name] != digest for name in timed):
        errors.append(f"{path}: timed another layout than {layout}")
    return figures


def signoff_ps(figures, key, errors):
    if key not in figures:
        errors.append(f"sign-off gives no figure {key}")
        return None
    return figures[key] * 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, required=True, help="folder of the flow's slow.txt, typical.txt, fast.txt")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the final DEF that both timed")
    parser.add_argument("--frozen-start", type=Path, default=None,
                        help="the DEF that sign-off's frozen check reads as the start; it is not the timed layout")
    args = parser.parse_args()

    errors = []
    if not args.layout.is_file():
        print(f"correlate: no layout {args.layout}", file=sys.stderr)
        return 1
    flow = read_flow(args.flow, errors)
    signoff = read_signoff(args.signoff, args.layout, args.frozen_start, errors)
    if errors:
        for error in errors:
            print(f"correlate: {error}", file=sys.stderr)
        return 1

    rows = []
    for corner, name in CORNERS.items():
        theirs = signoff_ps(signoff, f"clock_arrival_core_clk_func_{name}_ns", errors)
        ours = flow[corner]["latency_mean_ps"]
        rows.append((f"core_clk mean latency, {name}", ours, theirs, "latency"))
    for corner, name in CORNERS.items():
        rows.append((f"core_clk max latency, {name}", flow[corner]["latency_max_ps"], None, None))
    skews = [flow[corner]["skew_ps"] for corner in CORNERS]
    rows.append(("core_clk skew, worst corner", max(skews), signoff_ps(signoff, "clock_skew_ns", errors), None))
    rows.append(("setup WNS, func SS", flow["slow"]["setup_wns_ps"],
                 signoff_ps(signoff, "setup_slack_func_SS_ns", errors), "slack"))
    rows.append(("hold WNS, func FF", flow["fast"]["hold_wns_ps"],
                 signoff_ps(signoff, "hold_slack_func_FF_ns", errors), "slack"))
    if errors:
        for error in errors:
            print(f"correlate: {error}", file=sys.stderr)
        return 1

    print(f"flow:     {args.flow} ({flow['slow'].get('spef', 'SPEF not named')})")
    print(f"sign-off: {args.signoff}")
    print()
    print(f"{'Figure':32} {'Flow (ps)':>10} {'Sign-off':>10} {'Diff':>8}  Aim")
    missed = 0
    compared = 0
    for label, ours, theirs, kind in rows:
        if theirs is None:
            print(f"{label:32} {ours:10.1f} {'-':>10} {'-':>8}  none, sign-off gives no such figure")
            continue
        compared += 1
        difference = ours - theirs
        if kind == "latency":
            met = abs(difference) <= LATENCY_SHARE * abs(theirs)
            aim = f"within {LATENCY_SHARE:.0%}"
        elif kind == "slack":
            met = abs(difference) <= SLACK_PS
            aim = f"within {SLACK_PS:.0f} ps"
        else:
            met = True
            aim = "none"
        if not met:
            missed += 1
            aim += ", missed"
        print(f"{label:32} {ours:10.1f} {theirs:10.1f} {difference:+8.1f}  {aim}")
    print()
    if missed:
        print(f"correlate: {missed} of {compared} compared figures outside their aim")
        return 1
    print("correlate: every compared figure within its aim")
    return 0


if __name__ == "__main__":
    sys.exit(main())
