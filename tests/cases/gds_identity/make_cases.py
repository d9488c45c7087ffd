#!/usr/bin/env python3
"""Write the small layouts that the GDS identity is tested on."""

import struct
import sys

import klayout.db as kdb

OTHER_DATE = struct.pack(">12h", 1999, 6, 15, 8, 30, 0, 1999, 6, 15, 8, 30, 0)


def write(path, shift):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("brenta_era")
    via = layout.create_cell("via_m6_m7")
    via.shapes(layout.layer(65, 0)).insert(kdb.Box(0, 0, 48, 48))
    top.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 10000, 18))
    top.shapes(layout.layer(70, 0)).insert(kdb.Box(1000 + shift, 0, 1544 + shift, 10000))
    top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(1200, 5000)))
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = True
    layout.write(path, options)


def redate(source, target):
    data = bytearray(open(source, "rb").read())
    index = 0
    dated = set()
    while index < len(data):
        length, record_type = struct.unpack_from(">HB", data, index)
        if record_type in (0x01, 0x05):
            data[index + 4:index + 28] = OTHER_DATE
            dated.add(record_type)
        index += length
    if dated != {0x01, 0x05}:
        sys.exit(f"make_cases: {source} has no BGNLIB or no BGNSTR record to redate")
    open(target, "wb").write(data)


folder = sys.argv[1]
write(f"{folder}/dated.gds", 0)
redate(f"{folder}/dated.gds", f"{folder}/redated.gds")
write(f"{folder}/moved.gds", 1)

whole = open(f"{folder}/dated.gds", "rb").read()
open(f"{folder}/truncated.gds", "wb").write(whole[:len(whole) // 2 + 1])
