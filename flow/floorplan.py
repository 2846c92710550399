#!/usr/bin/env python3
"""Derive the slice and top outlines from a synthesized netlist and write them for the flow."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# slice: width from the figures, height from the area at the required utilization
SLICE_UTILIZATION = 0.54
SLICE_WIDTH = 150.0
SLICE_MARGIN = 1.08
BANKS = ["u_depth_bank0", "u_depth_bank1", "u_depth_bank2", "u_depth_bank3", "u_stencil_bank"]

# top: 2x2 slices under a north band, 1.6 to 1 with the long side north
TOP_RATIO = 1.6
TOP_MARGIN = 1.08
CHANNEL = 10.0
META_WAYS = ["u_meta_way0", "u_meta_way1"]
META_CHANNEL = 8.0

# flops are counted as their scan twins, which replace them after the floorplan
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, step, up=False):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def count_masters(netlist, masters):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def cell_areas(netlist, sizes):
    counts = count_masters(netlist, sizes)
    cells = 0.0
    macros = {}
    flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if height > 10 * ROW_HEIGHT:
            macros[master] = count
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        twin = SCAN_TWINS.get(base)
        if twin:
            flops += count
            width, height = sizes[f"{twin}_ASAP7_75t_{flavour}"]
        cells += count * width * height
    if not counts:
        sys.exit(f"no library cells found in {netlist}")
    return cells, macros, flops, sum(counts.values())


def slice_plan(args, sizes):
    cells, macros, flops, count = cell_areas(args.netlist, sizes)
    bank_width, bank_height = sizes["fakeram7_128x64"]
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    core_area = (cells + macro_area) / SLICE_UTILIZATION
    core_width = snap(SLICE_WIDTH - 2 * SLICE_MARGIN, SITE_WIDTH)
    core_height = snap(core_area / core_width, ROW_HEIGHT, up=True)
    die = (0.0, 0.0, round(core_width + 2 * SLICE_MARGIN, 4), round(core_height + 2 * SLICE_MARGIN, 4))
    core = (SLICE_MARGIN, SLICE_MARGIN, round(SLICE_MARGIN + core_width, 4), round(SLICE_MARGIN + core_height, 4))

    # banks along the south edge, each with a channel on its west side for its pins and hold buffers
    channel = (core_width - len(BANKS) * bank_width) / len(BANKS)
    banks = []
    for index, name in enumerate(BANKS):
        x = snap(core[0] + channel + index * (bank_width + channel), SITE_WIDTH)
        banks.append({"name": name, "x": x, "y": core[1], "orient": "R0"})

    return {
        "level": "dsv_slice",
        "die": die,
        "core": core,
        "cell_count": count,
        "flops": flops,
        "cell_area": round(cells, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cells + macro_area) / (core_width * core_height), 4),
        "target_utilization": SLICE_UTILIZATION,
        "bank_channel": round(channel, 3),
        "macros": banks,
    }


def top_plan(args, sizes):
    cells, macros, flops, count = cell_areas(args.netlist, sizes)
    slice_width, slice_height = sizes["dsv_slice"]
    way_width, way_height = sizes["fakeram_256x64"]
    core_width = snap(2 * slice_width + CHANNEL, SITE_WIDTH, up=True)
    die_width = round(core_width + 2 * TOP_MARGIN, 4)
    die_height = snap(die_width / TOP_RATIO, ROW_HEIGHT, up=True)
    core_height = round(die_height - 2 * TOP_MARGIN, 4)
    die = (0.0, 0.0, die_width, die_height)
    core = (TOP_MARGIN, TOP_MARGIN, round(TOP_MARGIN + core_width, 4), round(TOP_MARGIN + core_height, 4))

    # the slices fill the south of the core in two rows, slice 0 and 1 next to the band
    west = core[0]
    east = round(core[2] - slice_width, 4)
    low = core[1]
    high = snap(core[1] + slice_height + CHANNEL, ROW_HEIGHT, up=True)
    slices = [
        {"name": "u_slice0", "x": west, "y": high, "orient": "R0"},
        {"name": "u_slice1", "x": east, "y": high, "orient": "R0"},
        {"name": "u_slice2", "x": west, "y": low, "orient": "R0"},
        {"name": "u_slice3", "x": east, "y": low, "orient": "R0"},
    ]
    band_bottom = snap(high + slice_height + CHANNEL, ROW_HEIGHT, up=True)
    band_height = round(core[3] - band_bottom, 4)
    if band_height < way_height + 2:
        sys.exit(f"band of {band_height} um is lower than the metadata SRAMs")

    # metadata SRAMs at the band's east end, unrotated, pins on their west edges
    ways = []
    x = core[2]
    for name in reversed(META_WAYS):
        x = snap(x - way_width, SITE_WIDTH)
        ways.append({"name": name, "x": x, "y": band_bottom, "orient": "R0"})
        x = x - META_CHANNEL
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    core_area = core_width * core_height
    return {
        "level": "dsv_top",
        "die": die,
        "core": core,
        "cell_count": count,
        "flops": flops,
        "cell_area": round(cells, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cells + macro_area) / core_area, 4),
        "ratio": round(die_width / die_height, 3),
        "channel": round(high - low - slice_height, 3),
        "column_channel": round(east - west - slice_width, 3),
        "band": [core[0], band_bottom, core[2], core[3]],
        "macros": slices + list(reversed(ways)),
    }


def write_outputs(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(f"{v:g}" for v in plan["die"])
    core = " ".join(f"{v:g}" for v in plan["core"])
    (out / "floorplan.mk").write_text(
        f"# written by flow/floorplan.py\nexport DIE_AREA = {die}\nexport CORE_AREA = {core}\n")
    lines = ["# written by flow/floorplan.py"]
    for macro in plan["macros"]:
        lines.append(f"set macro_place({macro['name']}) {{{macro['x']:g} {macro['y']:g} {macro['orient']}}}")
    if "band" in plan:
        lines.append("set band {" + " ".join(f"{v:g}" for v in plan["band"]) + "}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["dsv_slice", "dsv_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro or block LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    plan = slice_plan(args, sizes) if args.level == "dsv_slice" else top_plan(args, sizes)
    write_outputs(plan, Path(args.out))
    print(json.dumps({key: value for key, value in plan.items() if key != "macros"}))


if __name__ == "__main__":
    main()
