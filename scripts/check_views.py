#!/usr/bin/env python3
"""List the block's hand-off views and fail if one is missing, empty or inconsistent with the netlist."""

import argparse
import re
import statistics
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
ROUTING_LAYERS = [f"M{level}" for level in range(1, 8)]
ABOVE_STACK = re.compile(r"^(M([89]|\d\d)|V([7-9]|\d\d)|Pad)$")

# pin plan of the floorplan: edge and layers of each port group
EDGE_PLAN = [
    (re.compile(r"^ing_"), "west", {"M4", "M6"}),
    (re.compile(r"^(pcs_|fc_)"), "east", {"M4", "M6"}),
    (re.compile(r"^(ring_|scan_|core_clk$|core_rst_n$)"), "north", {"M5"}),
]
MODES = {"func": "0", "shift": "1"}
NAME = "brenta_era"
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s", re.MULTILINE)


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"unreadable text at line {line}")
        token = match.group(0)
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        found.append(token)
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    """The top group of a Liberty file, with nested groups, simple and complex attributes."""
    items = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise ParseError("unexpected end of file")
        token = items[position]
        if expected is not None and token != expected:
            raise ParseError(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return items[position] if position < len(items) else None

    def statement(parent):
        name = take()
        if peek() == ":":
            take(":")
            value = take()
            if peek() == ";":
                take(";")
            parent.attributes[name] = unquote(value)
            return
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [])
    while position < len(items):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    return libraries[0]


def netlist_ports(text, top):
    """{bit name: direction} of the top module's ports, buses expanded."""
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ParseError(f"no module {top}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.MULTILINE)
    for direction, high, low, names in declaration.findall(match.group(2)):
        for name in (part.strip() for part in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    listed = {part.strip() for part in match.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        raise ParseError(f"port list and declarations of {top} differ: {sorted(listed ^ declared)[:5]}")
    return ports


def liberty_pins(cell):
    pins = {}
    for group in cell.children("pin"):
        pins[group.args[0]] = group
    for bus in cell.children("bus"):
        for group in bus.children("pin"):
            pins[group.args[0]] = group
    return pins


def table_values(group):
    values = []
    for args in group.complex.get("values", []):
        for row in args:
            values.extend(float(value) for value in row.split(","))
    return values


def clock_to_output(pins):
    """{output pin: fastest clock-to-output over its clocked arcs}, in the library's time unit."""
    found = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    values = table_values(table)
                    if values:
                        found[name] = min(found.get(name, values[0]), min(values))
    return found


def check_liberty(path, corner, ports, errors):
    library = parse_liberty(path.read_text())
    if library.args[0] != f"{NAME}_{corner}":
        errors.append(f"{path.name}: library {library.args[0]}, expected {NAME}_{corner}")
    cells = [cell for cell in library.children("cell") if cell.args[0] == NAME]
    if len(cells) != 1:
        errors.append(f"{path.name}: no cell {NAME}")
        return {}
    pins = liberty_pins(cells[0])
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        errors.append(f"{path.name}: {len(missing)} ports missing, first {', '.join(missing[:5])}")
    if extra:
        errors.append(f"{path.name}: {len(extra)} pins that the netlist lacks, first {', '.join(extra[:5])}")
    turned = [name for name in set(ports) & set(pins) if pins[name].attributes.get("direction") != ports[name]]
    if turned:
        errors.append(f"{path.name}: {len(turned)} pins with the wrong direction, first {sorted(turned)[0]}")
    return clock_to_output(pins)


def lef_shapes(body):
    """[(layer, (x1, y1, x2, y2))] of a PORT or OBS body, in microns."""
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None:
                raise ParseError(f"RECT before any LAYER: {line.strip()}")
            shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return shapes


def def_pins(path):
    """{pin: {(layer, rect)}} of the signal pins in the PINS section of a DEF file, in microns."""
    pins = {}
    units = None
    section = False
    name = layers = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["PINS"]:
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section and words[:1] == ["-"]:
                name = words[1].replace("\\", "") if "USE SIGNAL" in line else None
                layers = []
            elif section and name and words[:2] == ["+", "LAYER"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                layers.append((words[2], numbers[:4]))
            elif section and name and words[:1] == ["+"] and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = float(words[3]), float(words[4]), words[6]
                if orientation != "N":
                    raise ParseError(f"{path.name}: pin {name} has orientation {orientation}, which is not handled")
                pins[name] = {(layer, tuple(round(value / units, 3) for value in
                                            (x + x1, y + y1, x + x2, y + y2)))
                              for layer, (x1, y1, x2, y2) in layers}
                name = None
    if units is None or not section:
        raise ParseError(f"{path.name}: no units or no PINS section")
    return pins


def pin_edge(rect, width, height):
    x1, y1, x2, y2 = rect
    for edge, on_edge in (("west", x1 == 0), ("east", x2 == width), ("north", y2 == height), ("south", y1 == 0)):
        if on_edge:
            return edge
    return "inside"


def check_lef(path, ports, errors, placed=None):
    text = path.read_text()
    if not re.search(rf"^MACRO {NAME}\s*$", text, re.MULTILINE):
        errors.append(f"{path.name}: no MACRO {NAME}")
        return
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        errors.append(f"{path.name}: no SIZE")
        return
    width, height = round(float(size.group(1)), 3), round(float(size.group(2)), 3)
    pins = {}
    shapes = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.MULTILINE | re.DOTALL):
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER (\w+)", body)))
        shapes[name] = set(lef_shapes(body))
    signals = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
    if signals != set(ports):
        errors.append(f"{path.name}: signal pins differ from the netlist's ports "
                      f"({len(set(ports) - signals)} missing, {len(signals - set(ports))} extra)")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(name, ("", set())) != (use, {"M7"}):
            errors.append(f"{path.name}: {name} is no {use} pin on M7 alone")

    # pins by edge and layer, against the floorplan's plan
    table = {}
    off_plan = []
    for name in sorted(signals):
        for layer, rect in shapes[name]:
            edge = pin_edge(rect, width, height)
            table[(edge, layer)] = table.get((edge, layer), 0) + 1
            plan = next(((want, layers) for pattern, want, layers in EDGE_PLAN if pattern.search(name)), None)
            if plan is None or edge != plan[0] or layer not in plan[1]:
                off_plan.append(f"{name} on {edge} {layer}")
    print(f"{path.name}: {width} x {height} um, signal pins by edge and layer: "
          + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(table.items())))
    if off_plan:
        errors.append(f"{path.name}: {len(off_plan)} pins off the floorplan's pin plan, first {off_plan[0]}")

    # pins as placed in the final layout
    if placed is not None:
        moved = sorted(name for name in signals if shapes[name] != placed.get(name))
        if moved:
            errors.append(f"{path.name}: {len(moved)} pins differ from the final DEF, first {moved[0]} "
                          f"(LEF {sorted(shapes[moved[0]])}, DEF {sorted(placed.get(moved[0], []))})")
        else:
            print(f"{path.name}: all {len(signals)} signal pins match the final DEF in layer and shape")

    # obstructions over the whole block on M1 to M7, and nothing above the stack
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", text, re.MULTILINE | re.DOTALL)
    if not obstruction:
        errors.append(f"{path.name}: no obstructions")
        blocked = {}
    else:
        blocked = {}
        for layer, rect in lef_shapes(obstruction.group(1)):
            blocked.setdefault(layer, set()).add(rect)
    whole = (0.0, 0.0, width, height)
    open_layers = [layer for layer in ROUTING_LAYERS if whole not in blocked.get(layer, set())]
    if open_layers:
        errors.append(f"{path.name}: no obstruction over the whole block on {', '.join(open_layers)}")
    above = sorted({layer for layer in re.findall(r"LAYER (\w+)", text) if ABOVE_STACK.match(layer)})
    if above:
        errors.append(f"{path.name}: shapes on {', '.join(above)}, which the reduced stack lacks")


def check_spef(path, errors):
    with path.open("rb") as handle:
        head = handle.read(4096).decode(errors="replace")
        handle.seek(max(0, path.stat().st_size - 4096))
        tail = handle.read().decode(errors="replace")
    if not head.startswith("*SPEF") or f'*DESIGN "{NAME}"' not in head:
        errors.append(f"{path.name}: no SPEF header for {NAME}")
    if not tail.rstrip().endswith("*END"):
        errors.append(f"{path.name}: does not end with a whole net")


def check_sdc(path, mode, errors):
    text = path.read_text()
    for clock in ("core_clk", "ring_clk"):
        if not re.search(rf"^create_clock -name {clock} ", text, re.MULTILINE):
            errors.append(f"{path.name}: no clock {clock}")
    if not re.search(rf"^set_case_analysis {MODES[mode]} \[get_ports {{scan_en}}\]", text, re.MULTILINE):
        errors.append(f"{path.name}: scan_en is not held at {MODES[mode]}")
    if re.search(r"^set_driving_cell .*-library ", text, re.MULTILINE):
        errors.append(f"{path.name}: a port driver names one corner's library")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="final DEF, whose pins the abstract LEF must match")
    parser.add_argument("--max-clock-to-output", type=float, default=2000.0,
                        help="largest plausible clock-to-output at any corner, in ps")
    parser.add_argument("--name", default="brenta_era", help="the level: its cell, macro and file names")
    args = parser.parse_args()
    global NAME
    NAME = args.name

    names = [f"{NAME}.gds", f"{NAME}.lef", f"{NAME}.v"]
    names += [f"{NAME}_{corner}.{kind}" for kind in ("lib", "spef") for corner in CORNERS]
    names += [f"{NAME}_{mode}.sdc" for mode in MODES]

    errors = []
    print(f"{'View':<24} {'Bytes':>12}")
    for name in names:
        path = args.views / name
        size = path.stat().st_size if path.is_file() else None
        print(f"{name:<24} {size if size is not None else 'missing':>12}")
        if size is None:
            errors.append(f"{name}: missing")
        elif size == 0:
            errors.append(f"{name}: empty")
    present = {name for name in names if (args.views / name).is_file() and (args.views / name).stat().st_size}

    ports = None
    if f"{NAME}.v" in present:
        text = (args.views / f"{NAME}.v").read_text()
        try:
            ports = netlist_ports(text, NAME)
        except ParseError as error:
            errors.append(f"{NAME}.v: {error}")
        if PHYSICAL_CELLS.search(text):
            errors.append(f"{NAME}.v: holds fill, decap or tap cells")
    if f"{NAME}.gds" in present:
        with (args.views / f"{NAME}.gds").open("rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                errors.append(f"{NAME}.gds: no GDS header record")

    if ports is not None:
        print(f"netlist ports: {len(ports)} bits")
        if f"{NAME}.lef" in present:
            placed = None
            if args.def_file is not None:
                try:
                    placed = def_pins(args.def_file)
                except (OSError, ParseError, ValueError, IndexError) as error:
                    errors.append(f"{args.def_file.name}: cannot be read ({error})")
            try:
                check_lef(args.views / f"{NAME}.lef", ports, errors, placed)
            except (ParseError, ValueError, IndexError) as error:
                errors.append(f"{NAME}.lef: cannot be read ({error})")
        by_corner = {}
        medians = {}
        for corner in CORNERS:
            name = f"{NAME}_{corner}.lib"
            if name not in present:
                continue
            try:
                delays = check_liberty(args.views / name, corner, ports, errors)
            except (ParseError, ValueError, IndexError) as error:
                errors.append(f"{name}: cannot be read ({error})")
                continue
            if not delays:
                errors.append(f"{name}: no clock-to-output arc")
                continue
            by_corner[corner] = delays
            medians[corner] = statistics.median(delays.values())
            print(f"{name}: {len(delays)} clocked outputs, clock-to-output median {medians[corner]:.1f}, "
                  f"range {min(delays.values()):.1f} to {max(delays.values()):.1f} ps")
            if min(delays.values()) <= 0 or max(delays.values()) > args.max_clock_to_output:
                errors.append(f"{name}: clock-to-output outside 0 to {args.max_clock_to_output:.0f} ps")
        if len(medians) == len(CORNERS):
            common = set.intersection(*(set(delays) for delays in by_corner.values()))
            unordered = [name for name in common
                         if not by_corner["FF"][name] < by_corner["TT"][name] < by_corner["SS"][name]]
            if unordered or not medians["FF"] < medians["TT"] < medians["SS"]:
                errors.append(f"clock-to-output is not fastest at FF and slowest at SS on {len(unordered)} outputs "
                              "(medians " + ", ".join(f"{corner} {medians[corner]:.1f}" for corner in CORNERS)
                              + " ps)")

    for corner in CORNERS:
        if f"{NAME}_{corner}.spef" in present:
            check_spef(args.views / f"{NAME}_{corner}.spef", errors)
    for mode in MODES:
        if f"{NAME}_{mode}.sdc" in present:
            check_sdc(args.views / f"{NAME}_{mode}.sdc", mode, errors)

    for error in errors:
        print(f"check_views: FAIL {error}")
    if errors:
        return 1
    print(f"check_views: PASS {len(names)} views in {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
