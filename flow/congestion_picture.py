#!/usr/bin/env python3
"""Draw the global router's congestion markers of the top over its floorplan.

Reads the top's DEF (die, slices and metadata SRAMs), the LEFs that give the
sizes of the slice and of the SRAM, the congestion report that the flow
writes at global route and the global router's log. Draws the die, each slice
and SRAM as an outline and each overflowed gcell as a filled box, with
KLayout, into a PNG. Fails on a DEF without four slices, on a log without the
final congestion total, and on a missing or empty report unless that total
is 0, since the router writes no report for a route without overflow.
Run with a Python that has the klayout module.
"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = re.compile(
    r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            m = re.match(r"\s*MACRO (\S+)", line)
            if m:
                macro = m.group(1)
            m = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if m and macro:
                sizes[macro] = (float(m.group(1)), float(m.group(2)))
    return sizes


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("report")
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--png", required=True)
    ap.add_argument("--log", required=True)
    args = ap.parse_args()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$",
                        open(args.log).read(), re.M)
    if not totals:
        sys.exit(f"congestion_picture: no final congestion total in {args.log}")
    total = int(totals[-1])

    sizes = lef_sizes(args.lef)
    dbu, die, blocks = 1000, None, []
    for line in open(args.def_file):
        m = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            dbu = int(m.group(1))
        m = re.match(r"\s*DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if m:
            die = [int(v) / dbu for v in m.groups()]
        m = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
        if m and m.group(2) in sizes:
            blocks.append((m.group(1), m.group(2), int(m.group(3)) / dbu, int(m.group(4)) / dbu))
    slices = [b for b in blocks if b[1] == "dsv_slice"]
    if die is None or len(slices) != 4:
        sys.exit(f"congestion_picture: {args.def_file} gives no die or {len(slices)} slices, not 4")

    text = open(args.report).read() if os.path.exists(args.report) else ""
    markers = [tuple(float(v) for v in m.groups()[3:]) for m in MARKER.finditer(text)]
    if bool(markers) != bool(total):
        sys.exit(f"congestion_picture: {len(markers)} markers parsed in {args.report}, "
                 f"{total} overflowed edges in {args.log}")

    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("dsv_top_congestion")
    l_die = ly.layer(db.LayerInfo(1, 0, "die"))
    l_slice = ly.layer(db.LayerInfo(2, 0, "slices"))
    l_sram = ly.layer(db.LayerInfo(3, 0, "metadata SRAMs"))
    l_mark = ly.layer(db.LayerInfo(4, 0, "overflowed gcells"))
    l_text = ly.layer(db.LayerInfo(5, 0, "names"))
    top.shapes(l_die).insert(db.DBox(*die))
    for name, master, x, y in blocks:
        w, h = sizes[master]
        layer = l_slice if master == "dsv_slice" else l_sram
        top.shapes(layer).insert(db.DBox(x, y, x + w, y + h))
        if master == "dsv_slice":
            top.shapes(l_text).insert(db.DText(name, db.DTrans(db.DVector(x + w / 2, y + h / 2))))
    for box in markers:
        top.shapes(l_mark).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "8")
    view.show_layout(ly, False)
    view.max_hier()
    view.clear_layers()
    # dither pattern 0 is solid, 1 hollow
    styles = [(l_die, 0x000000, 1), (l_slice, 0x2060c0, 1), (l_sram, 0x208040, 1),
              (l_mark, 0xe00000, 0), (l_text, 0x000000, 1)]
    for index, color, dither in styles:
        props = lay.LayerPropertiesNode()
        info = ly.get_info(index)
        props.source = f"{info.layer}/{info.datatype}@1"
        props.frame_color = props.fill_color = color
        props.dither_pattern = dither
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
    view.save_image(args.png, 1560, 1000)
    print(f"congestion_picture: {len(markers)} markers, {len(slices)} slices drawn into {args.png}")


if __name__ == "__main__":
    main()
