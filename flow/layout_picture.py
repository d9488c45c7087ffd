import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingress", "ingress", 0x1f77b4),
    ("u_buffer", "buffer", 0xff7f0e),
    ("u_queues", "queues", 0x2ca02c),
    ("u_picker", "picker", 0xd62728),
    ("u_packer", "packer", 0x9467bd),
    ("u_pacer", "pacer", 0x8c564b),
    ("u_wheel", "wheel", 0xe377c2),
    ("u_calendar", "calendar", 0xbcbd22),
    ("u_regs", "registers", 0x17becf),
    ("u_ring", "ring node", 0x393b79),
]
OTHER_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x404040
STRAP_COLOURS = {"VDD": 0xc00000, "VSS": 0x0050c0}

# Nets wider than this (resets, scan enable, ready fan-outs) say nothing about where a cell belongs.
MAX_FANOUT = 40


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def statements(lines):
    """Yield each DEF statement of a section as one token list."""
    tokens = []
    for line in lines:
        if line.startswith("END "):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []


def read_nets(def_file, nets):
    """Keep the instances of each short signal net. Wiring lines are not split."""
    members = None
    connecting = False
    for line in def_file:
        if line.startswith("END NETS"):
            return
        text = line.strip()
        if text.startswith("- "):
            members = []
            connecting = True
        if members is None:
            continue
        if connecting:
            head, plus, _ = text.partition("+")
            tokens = head.split()
            members.extend(tokens[at + 1] for at in range(len(tokens) - 1)
                           if tokens[at] == "(" and tokens[at + 1] != "PIN")
            connecting = not plus
        if "USE CLOCK" in text:
            members = None
        elif text.endswith(";"):
            if 1 < len(members) <= MAX_FANOUT:
                nets.append(members)
            members = None


def read_def(path):
    design = {"instances": {}, "nets": [], "straps": [], "die": None, "dbu": None}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("COMPONENTS"):
                for tokens in statements(def_file):
                    if tokens[0] != "-":
                        continue
                    name, master = tokens[1], tokens[2]
                    for status in ("PLACED", "FIXED"):
                        if status in tokens:
                            at = tokens.index(status)
                            design["instances"][name] = (master, int(tokens[at + 2]), int(tokens[at + 3]),
                                                         tokens[at + 5])
            elif line.startswith("SPECIALNETS"):
                for tokens in statements(def_file):
                    for at, token in enumerate(tokens):
                        if token == "M7" and tokens[at + 2:at + 5] == ["+", "SHAPE", "STRIPE"] \
                                and tokens[at + 9] == "(":
                            width = int(tokens[at + 1])
                            x, y1 = int(tokens[at + 6]), int(tokens[at + 7])
                            y2 = int(tokens[at + 11])
                            design["straps"].append((tokens[1], x - width // 2, x + width // 2))
            elif line.startswith("NETS"):
                read_nets(def_file, design["nets"])
    for key in ("dbu", "die"):
        if design[key] is None:
            fail(f"{path} has no {key}")
    if not design["instances"]:
        fail(f"{path} has no placed components")
    return design


def unit_of(name):
    head = name.replace("\\", "").split(".", 1)[0]
    for at, (prefix, _, _) in enumerate(UNITS):
        if head == prefix:
            return at
    return None


def label_cells(instances, nets, fixed):
    """Give each unnamed cell the unit that most of its neighbours on short nets belong to."""
    neighbours = collections.defaultdict(list)
    for members in nets:
        for member in members:
            if member in instances:
                neighbours[member].extend(other for other in members if other != member and other in instances)
    labels = dict(fixed)
    pending = {other for name in fixed for other in neighbours[name] if other not in fixed}
    for _ in range(50):
        changed = {}
        for name in pending:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                best = votes.most_common(1)[0][0]
                if labels.get(name) != best:
                    changed[name] = best
        if not changed:
            break
        labels.update(changed)
        pending = {other for name in changed for other in neighbours[name] if other not in fixed}
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    instances = design["instances"]

    # units by instance name, then by connection
    macros = {}
    cells = {}
    for name, (master, x, y, orient) in instances.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if master.startswith(("fakeram", "fakeregfile")):
            macros[name] = (master, x, y, orient)
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells[name] = (master, x, y, orient)
    fixed = {name: unit for name in cells if (unit := unit_of(name)) is not None}
    labels = label_cells(cells, design["nets"], fixed)
    counts = collections.Counter(labels.get(name) for name in cells)
    print(f"layout_picture: {len(cells)} cells, {len(fixed)} named by unit, "
          f"{len(cells) - counts[None]} placed in a unit, {len(macros)} macros, {len(design['straps'])} M7 straps")

    # layout
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layer_of = {}
    for at, (_, label, _) in enumerate(UNITS):
        layer_of[at] = layout.layer(at + 1, 0)
    layer_of[None] = layout.layer(20, 0)
    macro_layer = layout.layer(30, 0)
    strap_layers = {net: layout.layer(40 + at, 0) for at, net in enumerate(STRAP_COLOURS)}
    die_layer = layout.layer(50, 0)
    legend_layer = layout.layer(60, 0)

    def box(master, x, y, orient):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))

    for name, placed in cells.items():
        top.shapes(layer_of[labels.get(name)]).insert(box(*placed))
    for placed in macros.values():
        top.shapes(macro_layer).insert(box(*placed))
    die = db.Box(*design["die"])
    top.shapes(die_layer).insert(die)

    # M7 straps as a comb beyond the north and south edges, where the top connects to them
    comb = round(5.0 * dbu)
    for net, left, right in design["straps"]:
        if net not in strap_layers:
            fail(f"M7 strap of an unknown supply {net}")
        for bottom in (die.top, die.bottom - comb):
            top.shapes(strap_layers[net]).insert(db.Box(left, bottom, right, bottom + comb))

    # legend below the die
    swatch = round(4.0 * dbu)
    step = die.width() // 5
    legend_top = die.bottom - comb - round(4.0 * dbu)
    entries = [(layer_of[at], label) for at, (_, label, _) in enumerate(UNITS)]
    entries += [(layer_of[None], "other cells"), (macro_layer, "SRAM macros")]
    entries += [(layer, f"M7 {net} straps") for net, layer in strap_layers.items()]
    for at, (layer, label) in enumerate(entries):
        x = die.left + (at % 5) * step
        y = legend_top - (at // 5) * round(8.0 * dbu)
        top.shapes(layer).insert(db.Box(x, y - swatch, x + swatch, y))
        top.shapes(legend_layer).insert(db.Text(label, db.Trans(x + swatch + round(2.0 * dbu), y - swatch)))

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(swatch / dbu * 0.9))
    view.set_config("apply-text-trans", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("picture")

    def style(layer, colour, dither=0, frame=None, transparent=False, width=0):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        properties.transparent = transparent
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    style(die_layer, 0xffffff, dither=1, frame=0x000000, width=1)
    for at, (_, _, colour) in enumerate(UNITS):
        style(layer_of[at], colour)
    style(layer_of[None], OTHER_COLOUR)
    style(macro_layer, MACRO_COLOUR, frame=0x000000, width=1)
    for net, layer in strap_layers.items():
        style(layer, STRAP_COLOURS[net])
    style(legend_layer, 0x000000)

    extent = top.bbox().enlarged(round(2.0 * dbu))
    view.zoom_box(db.DBox(extent.left / dbu, extent.bottom / dbu, extent.right / dbu, extent.top / dbu))
    height = round(args.width * extent.height() / extent.width())
    view.max_hier()
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0,
                                 db.DBox(extent.left / dbu, extent.bottom / dbu, extent.right / dbu,
                                         extent.top / dbu), False)
    print(f"layout_picture: wrote {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
