#!/usr/bin/env python3
"""Compare the arcs of a timing view with the block's own timing, measured on the same layout."""

import argparse
import bisect
import sys
from pathlib import Path

from check_views import ParseError, liberty_pins, parse_liberty

# Setup and hold arcs carry the block's derates, and clock-to-output arcs do not. The top's own cell
# derate is applied to the latter before they are held against the derated block.
CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}
ZERO_SLEW = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
LOAD = "total_output_net_capacitance"


def read_measured(path):
    """{(kind, port, edge, state): value or None} and the load that the session set."""
    measured = {}
    load = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            if "load" in fields:
                load = float(fields[fields.index("load") + 1])
            continue
        if len(fields) != 5 or fields[0] not in ("setup", "hold", "early", "late"):
            raise ParseError(f"{path.name}:{number}: unparsed line '{line}'")
        kind, port, edge, state, value = fields
        measured[(kind, port, edge, state)] = None if value == "none" else float(value)
    if load is None:
        raise ParseError(f"{path.name}: no load line")
    return measured, load


def templates(library):
    return {group.args[0]: group for group in library.children("lu_table_template")}


def axis(table, template, number):
    for source in (table, template):
        if source is not None and f"index_{number}" in source.complex:
            return [float(value) for value in source.complex[f"index_{number}"][0][0].split(",")]
    return None


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    high = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    low = high - 1
    share = (at - points[low]) / (points[high] - points[low])
    return values[low] + share * (values[high] - values[low])


def evaluate(table, library_templates, load):
    """The table's value with every slew at zero and the output load at load."""
    template = library_templates.get(table.args[0]) if table.args else None
    rows = [[float(value) for value in row.split(",")] for args in table.complex["values"] for row in args]
    if template is None or table.args[0] == "scalar":
        return rows[0][0]
    points = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        if variable not in ZERO_SLEW and variable != LOAD:
            raise ParseError(f"table {table.args[0]}: unexpected axis {variable}")
        points.append((axis(table, template, number), 0.0 if variable in ZERO_SLEW else load))
    if len(points) == 1:
        return interpolate(points[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0][1])
    first, second = points
    along = [interpolate(second[0], row, second[1]) for row in rows]
    return interpolate(first[0], along, first[1])


def liberty_arcs(path, clocks, name):
    """{(kind, port, edge): value} of the sampled ports' arcs to their clocks."""
    library = parse_liberty(path.read_text())
    cells = [cell for cell in library.children("cell") if cell.args[0] == name]
    if len(cells) != 1:
        raise ParseError(f"{path.name}: no cell {name}")
    library_templates = templates(library)
    pins = liberty_pins(cells[0])
    arcs = {}
    for port, (clock, load) in clocks.items():
        if port not in pins:
            raise ParseError(f"{path.name}: no pin {port}")
        for timing in pins[port].children("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            timing_type = timing.attributes.get("timing_type")
            if timing_type == "rising_edge":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif timing_type in CHECKS.values():
                kind = next(name for name, value in CHECKS.items() if value == timing_type)
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            else:
                continue
            for edge, table_kind in tables.items():
                for table in timing.children(table_kind):
                    arcs[(kind, port, edge)] = evaluate(table, library_templates, load)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", type=Path, required=True, help="the timing view")
    parser.add_argument("--measured", type=Path, required=True, help="the block's own timing, from compare_timing_view.tcl")
    parser.add_argument("--inputs", required=True, help="sampled inputs as clock:port, space separated")
    parser.add_argument("--outputs", required=True, help="sampled outputs as clock:port, space separated")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--early-derate", type=float, required=True, help="the top's early cell derate")
    parser.add_argument("--late-derate", type=float, required=True, help="the top's late cell derate")
    parser.add_argument("--name", default="brenta_era", help="the level, whose cell the view holds")
    args = parser.parse_args()

    try:
        measured, load = read_measured(args.measured)
        inputs = [pair.split(":") for pair in args.inputs.split()]
        outputs = [pair.split(":") for pair in args.outputs.split()]
        clocks = {port: (clock, 0.0) for clock, port in inputs}
        clocks.update({port: (clock, load) for clock, port in outputs})
        arcs = liberty_arcs(args.lib, clocks, args.name)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"compare_timing_view: FAIL cannot compare ({error})")
        return 1

    # what each arc is held against
    plans = []
    for _, port in inputs:
        for kind in CHECKS:
            plans += [(kind, port, edge, "derated", 1.0) for edge in ("rise", "fall")]
    for _, port in outputs:
        for edge in ("rise", "fall"):
            plans.append(("late", port, edge, "plain", 1.0))
            plans.append(("early", port, edge, "plain", 1.0))
            plans.append(("late", port, edge, "derated", args.late_derate))
            plans.append(("early", port, edge, "derated", args.early_derate))

    errors = []
    worst = {}
    print(f"{'Arc':<14} {'Port':<20} {'Edge':<5} {'Liberty':>9} {'Block':>9} {'Diff':>7}  (ps, {args.lib.name})")
    for kind, port, edge, state, factor in plans:
        key = (kind, port, edge, state)
        if key not in measured:
            errors.append(f"{kind} {port} {edge} {state}: not measured")
            continue
        block = measured[key]
        arc = arcs.get((kind, port, edge))
        label = kind if state == "plain" or kind in CHECKS else f"{kind}*{factor:g}"
        if block is None and arc is None:
            print(f"{label:<14} {port:<20} {edge:<5} {'no arc':>9} {'no path':>9}")
            continue
        if block is None or arc is None:
            errors.append(f"{label} {port} {edge}: " + ("the Liberty file has no arc" if arc is None
                                                       else "the block has no constrained path"))
            continue
        view = arc * factor
        difference = view - block
        print(f"{label:<14} {port:<20} {edge:<5} {view:9.2f} {block:9.2f} {difference:+7.2f}")
        if label not in worst or abs(difference) > abs(worst[label][0]):
            worst[label] = (difference, port, edge)
        if abs(difference) > args.tolerance:
            errors.append(f"{label} {port} {edge}: Liberty {view:.2f} ps, block {block:.2f} ps")

    for label, (difference, port, edge) in worst.items():
        print(f"worst {label:<14} {difference:+7.2f} ps at {port} {edge}")
    for error in errors:
        print(f"compare_timing_view: FAIL {error}")
    if errors:
        print(f"compare_timing_view: FAIL {len(errors)} arcs of {args.lib.name} differ by more than "
              f"{args.tolerance:g} ps from the block")
        return 1
    print(f"compare_timing_view: PASS {len(plans)} arcs of {args.lib.name} within {args.tolerance:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
