#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
from pathlib import Path

# limits of the floorplan
SLICE_UTILIZATION = (0.53, 0.55)
PLACED_UTILIZATION_MAX = 0.70
TOP_RATIO = (1.58, 1.62)
CHANNEL_MAX = 12.0
HALO_MIN = 2.0
SLVT_SHARE_MAX = 0.28
EDGE_TOLERANCE = 0.1
LEVELS = {
    "dsv_slice": {"max_layer": "M6", "pin_layers": {"M3", "M5"}, "macro": "fakeram7_128x64"},
    "dsv_top": {"max_layer": "M7", "pin_layers": {"M4", "M5", "M6", "M7"}, "macro": "fakeram_256x64"},
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": float(x) / units, "y": float(y) / units, "orient": orient})
        elif entry.strip():
            components.append({"name": entry.split()[1], "master": entry.split()[2], "status": "UNPLACED"})
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            pins[name.group(1)] = None
            continue
        x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
        x, y = float(place.group(2)) / units, float(place.group(3)) / units
        pins[name.group(1)] = {"layer": layer.group(1), "x": x + (x0 + x1) / 2, "y": y + (y0 + y1) / 2,
                               "low": y + y0, "high": y + y1, "left": x + x0, "right": x + x1}
    return {"die": die, "rows": rows, "components": components, "pins": pins}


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
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pin_order(path):
    groups = []
    for match in re.finditer(r"\{(top|left|right|bottom) (-?[\d.]+) (-?[\d.]+) \{([^}]*)\}\}", Path(path).read_text()):
        groups.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4).split()))
    if not groups:
        sys.exit(f"no pin groups in {path}")
    return groups


def count_masters(netlist, pattern):
    return len(re.findall(rf"^\s*{pattern}\S*\s", Path(netlist).read_text(), re.M))


def bits_of(name, pins):
    if name in pins:
        return [name]
    bits = [pin for pin in pins if pin.startswith(name + "[")]
    return sorted(bits, key=lambda pin: int(re.search(r"\[(\d+)\]$", pin).group(1)))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_pins(report, level, layout, groups):
    die = layout["die"]
    pins = layout["pins"]
    unplaced = [name for name, pin in pins.items() if pin is None]
    report.check("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)} placed")
    layers = {pin["layer"] for pin in pins.values() if pin}
    allowed = LEVELS[level]["pin_layers"]
    report.check("pin layers", layers <= allowed, f"{' '.join(sorted(layers))} within {' '.join(sorted(allowed))}")
    grouped = set()
    for edge, begin, end, names in groups:
        bits = [bit for name in names for bit in bits_of(name, pins)]
        missing = [name for name in names if not bits_of(name, pins)]
        grouped.update(bits)
        placed = [pins[bit] for bit in bits if pins[bit]]
        if edge == "top":
            on_edge = all(abs(pin["high"] - die[3]) <= EDGE_TOLERANCE for pin in placed)
            along = [pin["x"] for pin in placed]
        else:
            on_edge = all(abs(pin["left"] - die[0]) <= EDGE_TOLERANCE for pin in placed)
            along = [pin["y"] for pin in placed]
        inside = all(begin - EDGE_TOLERANCE <= value <= end + EDGE_TOLERANCE for value in along)
        ordered = all(a < b for a, b in zip(along, along[1:]))
        label = f"{names[0]}..{names[-1]}"
        report.check(f"pin side {label}", on_edge and not missing,
                     f"{len(placed)} pins on the {edge} edge" + (f", missing {' '.join(missing)}" if missing else ""))
        report.check(f"pin span {label}", inside and placed != [],
                     f"{min(along, default=0):.2f} to {max(along, default=0):.2f} within {begin:.2f} to {end:.2f}")
        report.check(f"pin order {label}", ordered, "ascending in the written order" if ordered else "out of order")
    stray = sorted(set(pins) - grouped)
    report.check("pins in groups", not stray, "every pin belongs to a group" if not stray else " ".join(stray[:8]))


def check_level(args):
    report = Report()
    plan = json.loads(Path(args.floorplan).read_text())
    layout = read_def(args.def_file)
    config = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    groups = read_pin_order(args.pin_order)
    level = args.level
    limits = LEVELS[level]
    die = layout["die"]
    components = layout["components"]

    # routing layers and keep-outs in the flow's settings
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low == "M2" and high == limits["max_layer"],
                 f"{low} to {high}, expected M2 to {limits['max_layer']}")
    halo = [float(config.get(key, "0")) for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    report.check("keep-out setting", min(halo) >= HALO_MIN, f"rows kept {halo[0]:g} x {halo[1]:g} um from macros")

    # placement status
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    report.check("all placed", not unplaced, f"{len(components) - len(unplaced)} of {len(components)} instances placed")

    # utilization
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    if missing:
        report.check("cell sizes", False, "no LEF size for " + " ".join(missing[:8]))
        return report
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [c for c in components if sizes[c["master"]][1] > 10 * 0.27]
    cells = [c for c in components if sizes[c["master"]][1] <= 10 * 0.27]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    placed_utilization = (cell_area + macro_area) / core_area
    if level == "dsv_slice":
        low, high = SLICE_UTILIZATION
        report.check("synthesized utilization", low <= plan["utilization"] <= high,
                     f"{plan['utilization']:.3f} of the core, target {plan['target_utilization']}")
        report.check("placed utilization", placed_utilization <= PLACED_UTILIZATION_MAX,
                     f"{placed_utilization:.3f} of {core_area:.0f} um2 with {len(cells)} cells, at most {PLACED_UTILIZATION_MAX}")
    density = cell_area / (core_area - macro_area)
    report.check("cell density", density <= PLACED_UTILIZATION_MAX,
                 f"{cell_area:.0f} um2 of cells in {core_area - macro_area:.0f} um2 beside the macros, {density:.3f}")

    # keep-outs around macros: no row reaches into one, and once legalized no cell either
    boxes = [(m["x"] - halo[0], m["y"] - halo[1],
              m["x"] + sizes[m["master"]][0] + halo[0], m["y"] + sizes[m["master"]][1] + halo[1]) for m in macros]
    row_boxes = [(r[0], r[1], r[0] + r[2] * r[3], r[1] + 0.27) for r in rows]
    crossing = [r for r in row_boxes if any(overlaps(r, box) for box in boxes)]
    report.check("keep-outs", not crossing, f"{len(crossing)} row segments inside a macro's keep-out")
    row_heights = {round(r[1], 3) for r in rows}
    legal = all(round(c["y"], 3) in row_heights for c in cells if c["status"] != "UNPLACED")
    if legal:
        intruders = [c["name"] for c in cells if any(
            overlaps((c["x"], c["y"], c["x"] + sizes[c["master"]][0], c["y"] + sizes[c["master"]][1]), box)
            for box in boxes)]
        report.check("cells outside keep-outs", not intruders, f"{len(intruders)} legalized cells inside a keep-out"
                     + (f" ({' '.join(intruders[:4])})" if intruders else ""))

    # macros: orientation and place
    rams = [m for m in macros if m["master"] == limits["macro"]]
    wrong = [m["name"] for m in macros if m["orient"] != "N" or m["status"] != "FIXED"]
    report.check("macro orientation", not wrong, f"{len(macros)} macros fixed and unrotated"
                 + (f", not so: {' '.join(wrong)}" if wrong else ""))
    if level == "dsv_slice":
        south = all(abs(m["y"] - core[1]) <= 0.1 for m in rams)
        report.check("banks on the south edge", len(rams) == 5 and south,
                     f"{len(rams)} banks at y {' '.join(format(m['y'], '.2f') for m in rams)}, core bottom {core[1]:.2f}")
    else:
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        report.check("outline", TOP_RATIO[0] <= ratio <= TOP_RATIO[1] and width > height,
                     f"{width:.2f} x {height:.2f} um, {ratio:.3f} to 1, long side north")
        blocks = sorted((m for m in macros if m["master"] == "dsv_slice"), key=lambda m: (m["y"], m["x"]))
        if len(blocks) != 4:
            report.check("slice array", False, f"{len(blocks)} slices placed")
        else:
            slice_width, slice_height = sizes["dsv_slice"]
            column = blocks[1]["x"] - (blocks[0]["x"] + slice_width)
            row = blocks[2]["y"] - (blocks[0]["y"] + slice_height)
            report.check("channels", 0 < column <= CHANNEL_MAX and 0 < row <= CHANNEL_MAX,
                         f"{column:.2f} um between columns, {row:.2f} um between rows, at most {CHANNEL_MAX}")
            band = max(m["y"] + slice_height for m in blocks)
            east = all(m["y"] >= band and m["x"] > die[0] + 0.75 * width for m in rams)
            report.check("metadata SRAMs", len(rams) == 2 and east,
                         f"{len(rams)} at the band's east end, above the slices at {band:.2f}")

    # pins
    check_pins(report, level, layout, groups)

    # scan flops and clock gates
    # the spare clusters' flops come on top of the synthesized ones
    masters = [c["master"] for c in components]
    spares = sum(1 for c in components if c["master"].startswith("SDFH") and c["name"].startswith("spare_"))
    scan = sum(1 for m in masters if m.startswith("SDFH")) - spares
    plain = sum(1 for m in masters if m.startswith("DFFHQN"))
    clears = sum(1 for m in masters if m.startswith("DFFASRHQN"))
    gates = sum(1 for m in masters if m.startswith("ICG"))
    synth_flops = count_masters(args.netlist, "DFFHQN")
    synth_gates = count_masters(args.netlist, "ICG")
    report.check("scan flops", plain == 0 and scan == synth_flops and scan > 0,
                 f"{scan} scan flops for {synth_flops} synthesized and {spares} spare, {plain} plain flops left, "
                 f"{clears} with a clear")
    report.check("clock gates", gates == synth_gates and gates > 0, f"{gates} placed, {synth_gates} synthesized")

    # flavours: sequential cells LVT, no xp33 or DFFHQx4 cells, a bounded SLVT share
    sequential = [m for m in masters if re.match(r"(SDF|DFF|ICG|DHL|DLL)", m)]
    other_flavour = sorted({m for m in sequential if not m.endswith("_L")})
    report.check("sequential cells LVT", not other_flavour, f"{len(sequential)} flops, latches and gates"
                 + (f", not LVT: {' '.join(other_flavour[:6])}" if other_flavour else ""))
    barred = sorted({m for m in masters if "xp33" in m or m.startswith("DFFHQx4")})
    report.check("barred cells", not barred, "no xp33 or DFFHQx4 cells" if not barred else " ".join(barred[:6]))
    logic = [c["master"] for c in cells if not c["master"].startswith("TAPCELL")]
    share = sum(1 for m in logic if m.endswith("_SL")) / max(len(logic), 1)
    report.check("SLVT share", share <= SLVT_SHARE_MAX, f"{100 * share:.1f}% of {len(logic)} cells, at most {100 * SLVT_SHARE_MAX:.0f}%")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--pin-order", required=True, help="pin_order.tcl")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        report = check_level(args)
    except (OSError, AttributeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    print(f"{'FAIL' if report.failed else 'PASS'} {args.level}: {report.failed} checks failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
