#!/usr/bin/env python3
"""Measure the targets that sign-off does not judge on the final layouts: floorplan, cells, the top's area
and own power, IR drop, slack margins, global-route overflow, reset false paths and spare cells."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent
sys.path.insert(0, str(FLOW))

import check_floorplan
import floorplan
import sdc_false_paths

LEVELS = ("dsv_slice", "dsv_top")
SLICES = 4
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FILL = ("FILLER", "DECAP")
MACROS = ("fakeram", "dsv_slice")

# the split between slice and top is an estimate, printed for the slice only
CELL_BUDGETS = {"dsv_slice": 24000, "dsv_top": 13000}

# release 1.2 limits, with no lower bound on cells because logic is never added to reach a size
TOP_CELLS_MAX = 30760
BLOCK_CELLS_MAX = 109000
TOP_AREA_MAX = 5460.0
TOP_POWER_MAX = 24.9
OVERFLOW_CAP = 2222

IR_DROP_MAX = 3.0
ECO_CHANGED_MAX = 0.06

# slack margins in ps over sign-off's bar of zero, before and after the ECO
SETUP_MIN = {"dsv_slice": 25.0, "dsv_top": 25.0}
SETUP_MIN_ECO = {"dsv_slice": 20.0, "dsv_top": 15.0}
FLAT_SETUP_MIN = 20.0
FLAT_SETUP_MIN_ECO = 10.0
HOLD_MIN = 0.0
HOLD_FIGURE = re.compile(r"hold_slack_(\w+)_FF_ns")
OVERFLOW_MAX = 0

CHANNEL_MAX = check_floorplan.CHANNEL_MAX
SLVT_SHARE_MAX = check_floorplan.SLVT_SHARE_MAX

# spare clusters, named spare_CC_LL_KIND by grid column and line, with one tie cell each
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
SPARE_TIE_NET = re.compile(r"spare_\d+_\d+_tie_lo$")
SPARE_SHARE = (0.01, 0.03)
FLOPS = ("DFF", "SDF", "ASYNC_DFF")

MODES = {"baseline": "", "eco": "_eco", "metal": "_metal_eco"}

# an integrated clock gate holds a latch, so it counts with the latches
BANNED = {
    "xp33 cells": lambda master: "xp33_ASAP7" in master,
    "SLVT flops": lambda master: master.startswith(("DFF", "SDF")) and master.endswith("_SL"),
    "SLVT latches and clock gates": lambda master: master.startswith(("DHL", "DLL", "ICG")) and master.endswith("_SL"),
}


class Table:
    def __init__(self):
        self.rows = []

    def add(self, level, target, limit, measured, passed, source):
        self.rows.append({"level": level, "target": target, "limit": limit, "measured": measured,
                          "status": "pass" if passed else "fail", "source": source})

    def info(self, level, target, limit, measured, source):
        self.rows.append({"level": level, "target": target, "limit": limit, "measured": measured,
                          "status": "info", "source": source})

    def error(self, level, target, limit, reason, source):
        self.rows.append({"level": level, "target": target, "limit": limit, "measured": reason,
                          "status": "error", "source": source})


def target_key(level, target):
    words = "".join(character if character.isalnum() else " " for character in target.lower()).split()
    return f"targets:{level}:{'_'.join(words)}"


def read_pending(path):
    pending = {}
    if not path.exists():
        return pending
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith("targets:"):
            if not reason.strip():
                raise ValueError(f"{relative(path)}: row {key} gives no reason")
            pending[key] = reason.strip()
    return pending


# a missed target listed in the pending file stays open and is printed with its reason; a listed
# target that is met fails, so that its row is removed
def apply_pending(table, pending, source, eco_levels=None):
    for row in table.rows:
        key = target_key(row["level"], row["target"])
        if key not in pending:
            continue
        if row["status"] == "fail":
            row["status"] = "open"
            row["measured"] = f"{row['measured']}; pending: {pending.pop(key)}"
        elif row["status"] == "pass":
            row["status"] = "fail"
            row["measured"] = f"{row['measured']}; met, but still listed as pending in {source}"
            pending.pop(key)
    # the ECO run measures fewer targets (the global route only on the baseline), so a row that it does not
    # measure is noted there; the baseline run, which measures them all, fails on it
    for key in pending:
        _, level, target = key.split(":", 2)
        if eco_levels:
            table.info(level, target, "pending", f"listed in {source}, not measured on the {eco_levels}", source)
        else:
            table.error(level, target, "a measured target", f"listed as pending in {source}, but no such target", source)


class Collect(check_floorplan.Report):
    def __init__(self):
        super().__init__()
        self.items = []

    def check(self, name, passed, detail):
        self.items.append((name, passed, detail))
        self.failed += 0 if passed else 1


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise ValueError("the DEF has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + floorplan.ROW_HEIGHT)


def box(component, sizes):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# width of the channel between two boxes that face each other, or None
def facing_gap(a, b):
    if a[1] < b[3] and b[1] < a[3]:
        return max(b[0] - a[2], a[0] - b[2])
    if a[0] < b[2] and b[0] < a[2]:
        return max(b[1] - a[3], a[1] - b[3])
    return None


def count_cells(netlist, layout, sizes):
    counts = floorplan.count_masters(netlist, sizes)
    placed = sum(1 for c in layout["components"] if not c["master"].startswith(PHYSICAL))
    if not counts or sum(counts.values()) != placed:
        raise ValueError(f"{sum(counts.values())} known instances in the netlist, {placed} in the layout")
    return {master: count for master, count in counts.items() if not master.startswith(PHYSICAL)}


def standard_cells(counts, sizes):
    return {master: count for master, count in counts.items()
            if sizes[master][1] <= 10 * floorplan.ROW_HEIGHT}


def pin_groups(level, args, folder):
    if level in args.pin_order:
        return check_floorplan.read_pin_order(args.pin_order[level])
    order = Path(folder) / f"{level}.pin_order.tcl"
    plan = args.build / level / "floorplan" / "floorplan.json"
    subprocess.run([sys.executable, str(FLOW / "pin_order.py"), level, "--rtl", str(ROOT / "rtl" / f"{level}.sv"),
                    "--floorplan", str(plan), "--out", str(order)], check=True)
    return check_floorplan.read_pin_order(order)


def check_pins(table, level, layout, groups, source):
    report = Collect()
    check_floorplan.check_pins(report, level, layout, groups)
    sides = [item for item in report.items if not item[0].startswith("pin order")]
    order = [item for item in report.items if item[0].startswith("pin order")]
    missed = [f"{name}: {detail.replace(' pins on the ', ' pins, not all on the ')}"
              for name, passed, detail in sides if not passed]
    edges = " ".join(sorted({edge for edge, _, _, _ in groups}))
    table.add(level, "pin sides", f"every port in its group's span ({edges})",
              "; ".join(missed) if missed else f"{len(layout['pins'])} pins in {len(groups)} groups",
              not missed, source)
    missed = [name[len("pin order "):] for name, passed, _ in order if not passed]
    table.add(level, "pin order", "RTL port order along each edge",
              "out of order: " + " ".join(missed) if missed else f"{len(order)} groups in order",
              bool(order) and not missed, source)


def check_slice_area(table, layout, synthesized, sizes, source):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cells, macros, _, _ = floorplan.cell_areas(synthesized, sizes)
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    share = (cells + macro_area) / core_area
    low, high = check_floorplan.SLICE_UTILIZATION
    table.add("dsv_slice", "utilization at freeze", f"54% ({100 * low:.0f} to {100 * high:.0f}%)",
              f"{100 * share:.2f}% ({cells:.1f} + {macro_area:.1f} of {core_area:.1f} um2)",
              low <= share <= high, f"{relative(synthesized)}, {source}")

    placed = [c for c in layout["components"] if not c["master"].startswith(FILL)]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed)
    share = area / core_area
    table.add("dsv_slice", "utilization as placed", f"at most {100 * check_floorplan.PLACED_UTILIZATION_MAX:.0f}%",
              f"{100 * share:.2f}%", share <= check_floorplan.PLACED_UTILIZATION_MAX, source)


def check_outline(table, layout, sizes, source):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = check_floorplan.TOP_RATIO
    table.add("dsv_top", "outline ratio", f"1.6 to 1 ({low} to {high})",
              f"{width / height:.3f} to 1 ({width:.2f} x {height:.2f} um)", low <= width / height <= high, source)
    table.add("dsv_top", "long side", "north", f"{max(width, height):.2f} um, {'north' if width > height else 'west'}",
              width > height, source)

    slices = [box(c, sizes) for c in layout["components"] if c["master"] == "dsv_slice"]
    if len(slices) != SLICES:
        raise ValueError(f"{len(slices)} slices placed")
    columns, rows = [], []
    for index, a in enumerate(slices):
        for b in slices[index + 1:]:
            gap = facing_gap(a, b)
            if gap is not None:
                (columns if a[1] < b[3] and b[1] < a[3] else rows).append(gap)
    for name, gaps in (("channels between slice columns", columns), ("channels between slice rows", rows)):
        table.add("dsv_top", name, f"at most {CHANNEL_MAX:g} um",
                  " and ".join(f"{gap:.2f}" for gap in gaps) + " um" if gaps else "none",
                  bool(gaps) and all(0 < gap <= CHANNEL_MAX for gap in gaps), source)

    gaps = []
    for sram in (c for c in layout["components"] if c["master"] == "fakeram_256x64"):
        facing = [gap for gap in (facing_gap(box(sram, sizes), s) for s in slices) if gap is not None]
        gaps.append(min(facing) if facing else None)
    table.add("dsv_top", "channel from slices to metadata SRAMs", f"at most {CHANNEL_MAX:g} um",
              " and ".join("no slice faces it" if gap is None else f"{gap:.2f}" for gap in gaps) + " um",
              bool(gaps) and all(gap is not None and 0 <= gap <= CHANNEL_MAX for gap in gaps), source)


# the cell targets are judged without the spare cells, which are counted on their own
def check_cells(table, level, counts, sizes, budget, limit, spares, source):
    cells = standard_cells(counts, sizes)
    total = sum(cells.values())
    own = total - spares
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    table.add(level, "SLVT share", f"at most {100 * SLVT_SHARE_MAX:.0f}%",
              f"{100 * slvt / max(total, 1):.1f}% ({slvt} of {total})", slvt <= SLVT_SHARE_MAX * total, source)
    if limit is None:
        table.info(level, "cells as placed", f"estimate about {budget:,} without spares", f"{own:,}", source)
    else:
        table.add(level, "cells as placed", f"at most {limit:,} without spares", f"{own:,}", own <= limit, source)
    table.info(level, "cells as placed with spares", "for information", f"{total:,} ({spares:,} spare cells)", source)
    for name, banned in BANNED.items():
        found = {master: count for master, count in cells.items() if banned(master)}
        table.add(level, f"banned {name}", "none", f"{sum(found.values())}" + (
            f" ({', '.join(f'{count} {master}' for master, count in sorted(found.items())[:3])})" if found else ""),
            not found, source)
    return own, total


def spare_cells(layout):
    return [c for c in layout["components"] if SPARE_NAME.match(c["name"]) and not c["master"].startswith(PHYSICAL)]


def spare_area(layout, sizes):
    return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spare_cells(layout))


def plural(count, word):
    return f"{count:,} {word}{'' if count == 1 else 's'}"


def short_list(names, count=3):
    return ", ".join(names[:count]) + (", ..." if len(names) > count else "")


def check_spares(table, level, layout, counts, sizes, source):
    spares = spare_cells(layout)
    cells = sum(standard_cells(counts, sizes).values())
    masters = Counter(c["master"] for c in spares)
    clusters = {SPARE_NAME.match(c["name"]).group(1, 2) for c in spares}
    share = len(spares) / max(cells, 1)
    low, high = SPARE_SHARE
    listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    table.add(level, "spare cells", f"{100 * low:g} to {100 * high:g}% of the level's cells",
              f"{len(spares):,} of {cells:,} ({100 * share:.2f}%) in {plural(len(clusters), 'cluster')}"
              + (f": {listing}" if listing else ""), low <= share <= high, source)

    found = sorted(f"{c['name']} {c['master']}" for c in spares if any(rule(c["master"]) for rule in BANNED.values()))
    measured = f"{len(found)} of {len(spares)}" + (f" ({short_list(found)})" if found else "")
    table.add(level, "banned spare cells", "none", measured if spares else "no spare cells",
              bool(spares) and not found, source)


def spare_reach(config):
    value = check_floorplan.read_config(config).get("DSV_SPARE_REACH")
    if value is None:
        raise ValueError(f"no DSV_SPARE_REACH in {relative(config)}")
    return float(value)


# Manhattan distance from each cell's origin to the mean origin of the nearest cluster's cells
def check_spare_reach(table, level, layout, sizes, config, source):
    reach = spare_reach(config)
    groups = {}
    for c in spare_cells(layout):
        groups.setdefault(SPARE_NAME.match(c["name"]).group(1, 2), []).append((c["x"], c["y"]))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for _, points in sorted(groups.items())]
    limit = f"every cell within {reach:g} um of a cluster"
    if not centres:
        table.add(level, "spare reach", limit, "no spare cluster", False, f"{source}, {relative(config)}")
        return

    worst, worst_name, beyond, cells = 0.0, "", 0, 0
    for c in layout["components"]:
        if c["master"].startswith(PHYSICAL) or SPARE_NAME.match(c["name"]):
            continue
        if c["master"] not in sizes:
            raise ValueError(f"no LEF size of {c['master']}")
        if sizes[c["master"]][1] > 10 * floorplan.ROW_HEIGHT:
            continue
        if "x" not in c:
            raise ValueError(f"{c['name']} is not placed")
        distance = min(abs(c["x"] - x) + abs(c["y"] - y) for x, y in centres)
        cells += 1
        beyond += distance > reach
        if distance > worst:
            worst, worst_name = distance, c["name"]
    table.add(level, "spare reach", limit,
              f"{worst:.1f} um at most ({worst_name}), {beyond:,} of {cells:,} cells beyond, "
              f"{plural(len(centres), 'cluster')}",
              not beyond, f"{source}, {relative(config)}")


INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instance_pins(netlist, names):
    pins = {}
    for match in INSTANCE.finditer(Path(netlist).read_text()):
        if match.group(1) in names:
            pins[match.group(1)] = dict(PIN.findall(match.group(2)))
    return pins


# a spare flop counts as chained when it is a scan flop with SI off the tie net and QN connected
def check_spare_flops(table, level, layout, netlist, source):
    spares = spare_cells(layout)
    flops = [c for c in spares if c["master"].startswith(FLOPS)]
    pins = instance_pins(netlist, {c["name"] for c in flops})
    missed = []
    for c in flops:
        connected = pins.get(c["name"])
        if connected is None:
            missed.append(f"{c['name']} not in the netlist")
        elif not c["master"].startswith("SDF"):
            missed.append(f"{c['name']} is no scan flop")
        elif not connected.get("SI") or SPARE_TIE_NET.match(connected["SI"]):
            missed.append(f"{c['name']} SI {'tied' if connected.get('SI') else 'open'}")
        elif not connected.get("QN"):
            missed.append(f"{c['name']} QN open")
    if not flops:
        measured = f"no spare flop among {len(spares)} spare cells"
    else:
        measured = f"{len(flops) - len(missed)} of {len(flops)}" + (f" ({short_list(missed)})" if missed else "")
    table.add(level, "spare flops on a scan chain", "scan flops, SI and QN connected", measured,
              bool(flops) and not missed, source)


def read_report(level, report, layout_path):
    data = json.loads(Path(report).read_text())
    digest = sha256(layout_path)
    named = [path for path, value in data.get("inputs", {}).items()
             if Path(path).name == Path(layout_path).name and value == digest]
    if data.get("top") != level or not named:
        raise ValueError(f"{relative(report)} is not a sign-off run of {level} on this layout")
    return data


def read_drop(data, report):
    drop = data.get("figures", {}).get("ir_drop_pct")
    if drop is None:
        check = data.get("checks", {}).get("ir", {})
        reason = "; ".join([check.get("status", "not run")] + [item.get("text", "") for item in check.get("items", [])])
        raise ValueError(f"no ir_drop_pct in {relative(report)} (ir {reason[:160]})")
    return drop


def at_least(limit):
    return f"at least {limit:+g} ps" if limit else "at least 0 ps"


def run_figure(data, report, name):
    value = data.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ValueError(f"no {name} in {relative(report)}")
    return value


# a slack in ps from a whole run's figures, which sign-off gives in ns
def slack_figure(data, report, name):
    skipped = data.get("not_run") or []
    if data.get("verdict") == "PARTIAL" or skipped:
        raise ValueError(f"{relative(report)} is no whole sign-off run ({data.get('verdict')}, "
                         f"{len(skipped)} checks not run)")
    return round(1000 * run_figure(data, report, name), 3)


def check_setup(table, level, data, report, limit):
    slack = slack_figure(data, report, "setup_slack_func_SS_ns")
    table.add(level, "setup slack, func at SS", at_least(limit), f"{slack:+.1f} ps", slack >= limit,
              relative(report))


def check_area(table, data, report, limit, spares):
    area = run_figure(data, report, "cell_area_um2")
    own = area - spares
    table.add("dsv_top", "cell area", f"at most {limit:,g} um2 without spares", f"{own:,.2f} um2", own <= limit,
              relative(report))
    table.info("dsv_top", "cell area with spares", "for information",
               f"{area:,.2f} um2 ({spares:,.2f} of spare cells)", relative(report))


# the top's run counts the power of its slices, which are taken off at their own run's figure
def check_power(table, runs, inputs, limit):
    top = run_figure(runs["dsv_top"], inputs["dsv_top"]["report"], "power_mw")
    slice_power = run_figure(runs["dsv_slice"], inputs["dsv_slice"]["report"], "power_mw")
    own = top - SLICES * slice_power
    table.add("dsv_top", "own power on the workload", f"at most {limit:g} mW",
              f"{own:.2f} mW ({top:.2f} of the top's run less {SLICES} x {slice_power:.2f} of the slice's)",
              own <= limit, ", ".join(relative(inputs[level]["report"]) for level in LEVELS))


def check_hold(table, level, data, report):
    modes = [match.group(1) for match in map(HOLD_FIGURE.fullmatch, data.get("figures", {})) if match]
    if "func" not in modes:
        raise ValueError(f"no hold_slack_func_FF_ns in {relative(report)}")
    slacks = {mode: slack_figure(data, report, f"hold_slack_{mode}_FF_ns") for mode in modes}
    worst = min(slacks.values())
    table.add(level, "hold slack at FF", at_least(HOLD_MIN),
              f"{worst:+.1f} ps (" + ", ".join(f"{mode} {slack:+.1f}" for mode, slack in slacks.items()) + ")",
              worst >= HOLD_MIN, relative(report))


# one corner of the flat timing run, a Tcl dict with one dict of figures for each group of paths
def read_flat(path, corner, check):
    text = Path(path).read_text()
    figures = dict(re.findall(r"(\S+) (\{[^{}]*\}|[^\s{}]+)", text))
    if (figures.get("corner"), figures.get("check"), figures.get("flat")) != (corner, check, "1"):
        raise ValueError(f"{relative(path)} is no flat {check} run at the {corner} corner")
    paths = dict(re.findall(r"(\S+) (\S+)", figures.get("all", "").strip("{}")))
    try:
        return float(paths["worst"]), int(paths["endpoints"])
    except (KeyError, ValueError):
        raise ValueError(f"no worst slack of all paths in {relative(path)}") from None


def check_flat(table, folder, corner, check, limit):
    path = folder / f"flat_{corner}.figures"
    worst, endpoints = read_flat(path, corner, check)
    table.add("block", f"flat {check} slack, every path", at_least(limit),
              f"{worst:+.1f} ps ({endpoints:,} endpoints)", worst >= limit, relative(path))


# the total overflow of the global router's final congestion report, in its log
def read_overflow(log):
    lines = Path(log).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise ValueError(f"no final congestion report in {relative(log)}")
    for line in lines[starts[-1]:]:
        words = line.split()
        if words[:1] == ["Total"]:
            if not words[-1].isdigit():
                raise ValueError(f"unread total of {relative(log)}: {line.strip()}")
            return int(words[-1])
    raise ValueError(f"no total in the final congestion report of {relative(log)}")


def check_overflow(table, log, target, limit):
    overflow = read_overflow(log)
    table.add("dsv_top", target, f"at most {limit:,}",
              f"{overflow:,} (total of the final congestion report)", overflow <= limit, relative(log))


def mode_constraints(config):
    modes = tomllib.loads(Path(config).read_text()).get("mode", [])
    files = {mode.get("name"): [ROOT / path for path in mode.get("sdc", [])] for mode in modes}
    if not files or not all(files.values()):
        raise ValueError(f"{relative(config)} names no constraints for some mode")
    return files


def check_reset_paths(table, level, target, groups, source):
    found = []
    for files in groups.values():
        found += [hit for hit in sdc_false_paths.reset_false_paths(files, ROOT) if hit not in found]
    named = {relative(path) for files in groups.values() for path in files}
    measured = (f"{len(found)} ({', '.join(f'{relative(path)}:{line}' for path, line in found[:4])}"
                f"{', ...' if len(found) > 4 else ''})" if found else f"none in {len(named)} files")
    table.add(level, target, "none but -hold", measured, not found, source)


def guarded(table, level, targets, limit, source, function, *arguments):
    try:
        return function(*arguments)
    except (OSError, ValueError, KeyError, AttributeError, IndexError, SystemExit,
            subprocess.CalledProcessError, json.JSONDecodeError) as error:
        for target in targets:
            table.error(level, target, limit, f"not measured: {error}", source)
        return None


def level_inputs(args, level):
    folder = args.build / f"{level}{args.suffix}" / "final"
    return {"def": folder / f"{level}.def", "netlist": folder / f"{level}.v",
            "report": args.build / "signoff" / args.run[level] / "report.json"}


def check_eco(table, level, layout, start, start_source, source):
    """Instances changed by the ECO against the layout it started from, outline, pins and macros."""
    before = {c["name"]: c for c in start["components"] if not c["master"].startswith(PHYSICAL)}
    after = {c["name"]: c for c in layout["components"] if not c["master"].startswith(PHYSICAL)}
    if not before:
        raise ValueError(f"{start_source} holds no cells")
    added = len(after.keys() - before.keys())
    removed = len(before.keys() - after.keys())
    kept = before.keys() & after.keys()
    resized = sum(1 for name in kept if before[name]["master"] != after[name]["master"])
    moved = sum(1 for name in kept if before[name]["master"] == after[name]["master"]
                and (before[name].get("x"), before[name].get("y"), before[name].get("orient"))
                != (after[name].get("x"), after[name].get("y"), after[name].get("orient")))
    changed = added + removed + resized + moved
    table.add(level, "instances changed by the ECO", f"under {100 * ECO_CHANGED_MAX:.0f}% of {len(before):,}",
              f"{100 * changed / len(before):.2f}% ({changed}: {added} added, {removed} removed, "
              f"{resized} resized, {moved} moved)", changed < ECO_CHANGED_MAX * len(before), source)

    table.add(level, "outline unchanged by the ECO", "die as at the start",
              " x ".join(f"{value:.3f}" for value in layout["die"]), layout["die"] == start["die"], source)
    shifted = sorted(name for name in start["pins"].keys() | layout["pins"].keys()
                     if start["pins"].get(name) != layout["pins"].get(name))
    table.add(level, "pins unchanged by the ECO", "every pin as at the start",
              f"{len(shifted)} differ" + (f" ({', '.join(shifted[:3])})" if shifted else ""), not shifted, source)
    macros = {c["name"]: c for c in start["components"] if c["master"].startswith(MACROS)}
    placed = {c["name"]: c for c in layout["components"] if c["master"].startswith(MACROS)}
    if not macros and not placed:
        raise ValueError(f"neither {start_source} nor the ECO layout holds a macro")
    shifted = sorted(name for name in macros.keys() | placed.keys() if macros.get(name) != placed.get(name))
    table.add(level, "macros unchanged by the ECO", f"all {len(macros)} as at the start",
              f"{len(shifted)} differ" + (f" ({', '.join(shifted[:3])})" if shifted else ""), not shifted, source)


# cells that a metal-only ECO must keep: none added, removed, resized or moved. Fill, tap and decap
# cells are compared by master and place, because a flow that lays them again names them anew
def cell_changes(start, layout):
    before = {c["name"]: c for c in start["components"] if not c["master"].startswith(PHYSICAL)}
    after = {c["name"]: c for c in layout["components"] if not c["master"].startswith(PHYSICAL)}
    kept = before.keys() & after.keys()
    changes = {
        "added": sorted(after.keys() - before.keys()),
        "removed": sorted(before.keys() - after.keys()),
        "resized": sorted(name for name in kept if before[name]["master"] != after[name]["master"]),
        "moved": sorted(name for name in kept if before[name]["master"] == after[name]["master"]
                        and (before[name].get("x"), before[name].get("y"), before[name].get("orient"))
                        != (after[name].get("x"), after[name].get("y"), after[name].get("orient"))),
    }

    def physical(layout):
        return Counter((c["master"], c.get("x"), c.get("y"), c.get("orient")) for c in layout["components"]
                       if c["master"].startswith(PHYSICAL))
    fill = {"added": sum((physical(layout) - physical(start)).values()),
            "removed": sum((physical(start) - physical(layout)).values()), "resized": 0, "moved": 0}
    return changes, fill


def check_metal_only(table, level, layout, start, source):
    changes, fill = cell_changes(start, layout)
    for change, names in changes.items():
        count = len(names) + fill[change]
        measured = f"{count:,}" + (f" ({short_list(names)})" if names else "") + (
            f", {fill[change]} of them fill, tap or decap cells" if fill[change] else "")
        table.add(level, f"cells {change} by the metal ECO", "none", measured, not count, source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, type=Path, help="where the table is written")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder holding both levels")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off run of a level under BUILD/signoff (default: the level's name)")
    parser.add_argument("--pin-order", action="append", default=[], metavar="LEVEL=FILE",
                        help="pin order to hold a level to, instead of one written from its RTL")
    parser.add_argument("--cell-budget", action="append", default=[], metavar="LEVEL=N",
                        help="estimate of a level's placed cells, printed for the slice")
    parser.add_argument("--top-cells-max", type=int, default=TOP_CELLS_MAX,
                        help="the top's own cells as placed (the fault case lowers it)")
    parser.add_argument("--block-cells-max", type=int, default=BLOCK_CELLS_MAX,
                        help="cells as placed in four slices and the top")
    parser.add_argument("--top-area-max", type=float, default=TOP_AREA_MAX, help="the top's cell area in um2")
    parser.add_argument("--top-power-max", type=float, default=TOP_POWER_MAX,
                        help="the top's own power in mW, its slices taken off")
    parser.add_argument("--overflow-cap", type=int, default=OVERFLOW_CAP,
                        help="overflowed gcell edges of the top's global route that release 1.2 allows")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs (the kit's cells and SRAMs are read)")
    layouts = parser.add_mutually_exclusive_group()
    layouts.add_argument("--eco", action="store_const", dest="mode", const="eco", default="baseline",
                         help="judge the ECO layouts (LEVEL_eco) and what they changed against the baseline's")
    layouts.add_argument("--metal-eco", action="store_const", dest="mode", const="metal",
                         help="judge the top's metal-only ECO (dsv_top_metal_eco) against the ECO layout it started from")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=FILE",
                        help="layout settings of a level, which give the spare reach (default flow/LEVEL/config.mk)")
    parser.add_argument("--configs", type=Path, default=ROOT / "signoff",
                        help="folder of the sign-off configurations, which name each mode's constraints")
    parser.add_argument("--flat-sdc", nargs="+", default=[], type=Path, metavar="FILE",
                        help="constraints that flat timing reads")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending",
                        help="open items; rows keyed targets:LEVEL:NAME keep a missed target open")
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if every target fails")
    args = parser.parse_args()
    args.build = Path(os.path.abspath(args.build))
    args.eco = args.mode != "baseline"
    args.suffix = MODES[args.mode]
    levels = ("dsv_top",) if args.mode == "metal" else LEVELS
    args.run = {level: level + args.suffix for level in levels} | dict(item.split("=", 1) for item in args.run)
    configs = {level: ROOT / "flow" / level / "config.mk" for level in LEVELS}
    configs |= {level: Path(path) for level, path in (item.split("=", 1) for item in args.config)}
    args.pin_order = dict(item.split("=", 1) for item in args.pin_order)
    budgets = CELL_BUDGETS | {level: int(value) for level, value in (i.split("=", 1) for i in args.cell_budget)}

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(kit.glob("asap7sc7p5t_28_*_1x_*.lef")) + [kit / "fakeram7_128x64.lef", kit / "fakeram_256x64.lef"]
    lefs += [args.build / f"dsv_slice{'_eco' if args.eco else ''}" / "views" / "dsv_slice.lef"]
    lefs += [Path(path) for path in args.lef]
    table = Table()
    sizes = guarded(table, "both", ["cell sizes"], "every LEF read", "LEF", floorplan.read_lef_sizes, lefs)
    if sizes is None:
        sizes = {}

    inputs = {level: level_inputs(args, level) for level in levels}
    totals, totals_spared, spare_areas = {}, {}, {}
    with tempfile.TemporaryDirectory() as folder:
        for level, files in inputs.items():
            source = relative(files["def"])
            netlist = relative(files["netlist"])
            layout = guarded(table, level, ["layout"], "DEF read", source, check_floorplan.read_def, files["def"])
            if layout is None:
                continue

            if level == "dsv_slice":
                synthesized = args.build / level / "synth" / f"{level}.v"
                guarded(table, level, ["utilization at freeze", "utilization as placed"], "54%", source,
                        check_slice_area, table, layout, synthesized, sizes, source)
            else:
                guarded(table, level, ["outline and channels"], "1.6 to 1, 12 um", source,
                        check_outline, table, layout, sizes, source)

            if args.eco:
                start_level = f"{level}_eco" if args.mode == "metal" else level
                start_def = args.build / start_level / "final" / f"{level}.def"
                start = guarded(table, level, ["ECO start layout"], "DEF read", relative(start_def),
                                check_floorplan.read_def, start_def)
                if start is not None:
                    guarded(table, level, ["instances changed by the ECO"], f"under {100 * ECO_CHANGED_MAX:.0f}%",
                            source, check_eco, table, level, layout, start, relative(start_def), source)
                    if args.mode == "metal":
                        check_metal_only(table, level, layout, start, source)

            groups = guarded(table, level, ["pin sides", "pin order"], "the written pin order", source,
                             pin_groups, level, args, folder)
            if groups is not None:
                check_pins(table, level, layout, groups, source)

            area = guarded(table, level, ["spare cells"], "spare cells read", source, spare_area, layout, sizes)
            if area is not None:
                spare_areas[level] = area
            counts = guarded(table, level, ["cells"], "netlist read", netlist, count_cells,
                             files["netlist"], layout, sizes)
            if counts is not None and area is not None:
                limit = args.top_cells_max if level == "dsv_top" else None
                totals[level], totals_spared[level] = check_cells(table, level, counts, sizes, budgets[level], limit,
                                                                  len(spare_cells(layout)), netlist)
                check_spares(table, level, layout, counts, sizes, f"{source}, {netlist}")
            guarded(table, level, ["spare reach"], "within the reach of a cluster", source,
                    check_spare_reach, table, level, layout, sizes, configs[level], source)
            guarded(table, level, ["spare flops on a scan chain"], "scan flops, SI and QN connected", netlist,
                    check_spare_flops, table, level, layout, files["netlist"], netlist)

    # the metal ECO is taken at the top alone, so the block's figures are those of the ECO
    limit = f"at most {args.block_cells_max:,} without spares"
    if args.mode != "metal" and len(totals) == len(LEVELS):
        total = SLICES * totals["dsv_slice"] + totals["dsv_top"]
        table.add("block", "cells as placed", limit,
                  f"{total:,} ({SLICES} x {totals['dsv_slice']:,} + {totals['dsv_top']:,})",
                  total <= args.block_cells_max, "both netlists")
        total = SLICES * totals_spared["dsv_slice"] + totals_spared["dsv_top"]
        table.info("block", "cells as placed with spares", "for information",
                   f"{total:,} ({SLICES} x {totals_spared['dsv_slice']:,} + {totals_spared['dsv_top']:,})",
                   "both netlists")
    elif args.mode != "metal":
        table.error("block", "cells as placed", limit, "not measured: no count of "
                    + " and ".join(level for level in LEVELS if level not in totals), "both netlists")

    runs, drops, verdicts = {}, {}, {}
    setup_min = SETUP_MIN_ECO if args.eco else SETUP_MIN
    for level, files in inputs.items():
        source = relative(files["report"])
        targets = ["setup slack, func at SS", "hold slack at FF"]
        targets += [] if args.mode == "metal" else ["IR drop"]
        targets += ["cell area"] if level == "dsv_top" else []
        data = guarded(table, level, targets, "sign-off run of this layout", source, read_report, level,
                       files["report"], files["def"])
        if data is not None:
            runs[level] = data
        if data is not None and args.mode != "metal":
            drop = guarded(table, level, ["IR drop"], f"at most {IR_DROP_MAX:g}% added", source,
                           read_drop, data, files["report"])
            if drop is not None:
                drops[level] = drop
        try:
            verdicts[level] = json.loads(files["report"].read_text()).get("verdict")
        except (OSError, ValueError, AttributeError):
            verdicts[level] = None
    reports = ", ".join(relative(inputs[level]["report"]) for level in levels)
    if len(drops) == len(LEVELS):
        total = sum(drops.values())
        table.add("block", "IR drop, slice and top added", f"at most {IR_DROP_MAX:g}%",
                  f"{total:.2f}% ({drops['dsv_slice']:.2f} + {drops['dsv_top']:.2f})", total <= IR_DROP_MAX, reports)
    elif drops:
        table.error("block", "IR drop, slice and top added", f"at most {IR_DROP_MAX:g}%",
                    "not measured: only " + ", ".join(f"{level} {drop:.2f}%" for level, drop in drops.items()), reports)

    # the top's area and own power
    limit = f"at most {args.top_area_max:,g} um2 without spares"
    if "dsv_top" in runs and "dsv_top" in spare_areas:
        guarded(table, "dsv_top", ["cell area"], limit, relative(inputs["dsv_top"]["report"]), check_area, table,
                runs["dsv_top"], inputs["dsv_top"]["report"], args.top_area_max, spare_areas["dsv_top"])
    elif "dsv_top" in runs:
        table.error("dsv_top", "cell area", limit, "not measured: no spare cells read from the top's layout",
                    relative(inputs["dsv_top"]["report"]))
    limit = f"at most {args.top_power_max:g} mW"
    if args.mode != "metal" and len(runs) == len(LEVELS):
        guarded(table, "dsv_top", ["own power on the workload"], limit, reports, check_power, table, runs, inputs,
                args.top_power_max)
    elif args.mode != "metal":
        table.error("dsv_top", "own power on the workload", limit, "not measured: no sign-off run of "
                    + " and ".join(level for level in LEVELS if level not in runs), reports)

    # slack margins of each level and of flat timing
    for level, data in runs.items():
        source = relative(inputs[level]["report"])
        guarded(table, level, ["setup slack, func at SS"], at_least(setup_min[level]), source,
                check_setup, table, level, data, inputs[level]["report"], setup_min[level])
        guarded(table, level, ["hold slack at FF"], at_least(HOLD_MIN), source,
                check_hold, table, level, data, inputs[level]["report"])
    flat = args.build / f"flat_timing{args.suffix}"
    flat_min = FLAT_SETUP_MIN_ECO if args.eco else FLAT_SETUP_MIN
    guarded(table, "block", ["flat setup slack, every path"], at_least(flat_min), relative(flat),
            check_flat, table, flat, "slow", "setup", flat_min)
    guarded(table, "block", ["flat hold slack, every path"], at_least(HOLD_MIN), relative(flat),
            check_flat, table, flat, "fast", "hold", HOLD_MIN)

    # the ECOs reroute only the nets they change, so the top's own global route is judged once
    if not args.eco:
        log = args.build / "dsv_top" / "flow" / "logs" / "asap7" / "dsv_top" / "base" / "5_1_grt.log"
        for target, limit in (("global-route overflow", OVERFLOW_MAX),
                              ("global-route overflow, release 1.2 cap", args.overflow_cap)):
            guarded(table, "dsv_top", [target], f"at most {limit:,}", relative(log),
                    check_overflow, table, log, target, limit)

    # the metal ECO changes no constraint, so its reset paths are those of the ECO
    if args.mode != "metal":
        config = args.configs / f"{args.run['dsv_top']}.toml"
        groups = guarded(table, "dsv_top", ["reset false paths, every mode"], "none but -hold", relative(config),
                         mode_constraints, config)
        if groups is not None:
            guarded(table, "dsv_top", ["reset false paths, every mode"], "none but -hold", relative(config),
                    check_reset_paths, table, "dsv_top", "reset false paths, every mode", groups, relative(config))
        if args.flat_sdc:
            guarded(table, "block", ["reset false paths, flat timing"], "none but -hold", "flat timing constraints",
                    check_reset_paths, table, "block", "reset false paths, flat timing", {"flat": args.flat_sdc},
                    " ".join(relative(path) for path in args.flat_sdc))
        else:
            table.error("block", "reset false paths, flat timing", "none but -hold",
                        "not measured: no constraints named with --flat-sdc", "flat timing constraints")

    if not args.expect_fail:
        guarded(table, "both", ["pending list"], "readable", relative(args.pending), apply_pending, table,
                guarded(table, "both", ["pending list"], "readable", relative(args.pending), read_pending,
                        args.pending) or {}, relative(args.pending),
                {"baseline": None, "eco": "ECO levels", "metal": "metal ECO level"}[args.mode])

    width = {key: max(len(key), *(len(str(row[key])) for row in table.rows)) for key in ("level", "target", "limit")}
    for row in table.rows:
        print(f"{row['status'].upper():5}  {row['level']:{width['level']}}  {row['target']:{width['target']}}  "
              f"{row['limit']:{width['limit']}}  {row['measured']}  [{row['source']}]")

    record = {
        "commit": subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"],
                                 capture_output=True, text=True).stdout.strip(),
        "inputs": {relative(path): sha256(path) for files in inputs.values()
                   for path in (files["def"], files["netlist"]) if Path(path).exists()},
        "signoff_runs": {level: {"report": relative(inputs[level]["report"]), "verdict": verdicts.get(level)}
                         for level in levels},
        "targets": table.rows,
    }
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(record, indent=2) + "\n")

    missed = [row for row in table.rows if row["status"] not in ("pass", "info", "open")]
    still_open = [row for row in table.rows if row["status"] == "open"]
    if args.expect_fail:
        held = [row for row in table.rows if row["status"] not in ("fail", "info")]
        for row in held:
            print(f"not seen to fail: {row['level']} {row['target']} ({row['status']})")
        print(f"{'FAIL' if held else 'PASS'} fault case: {len(table.rows) - len(held)} of {len(table.rows)} targets failed or informative")
        sys.exit(1 if held else 0)
    print(f"{'FAIL' if missed else 'PASS'} targets: {len(missed)} of {len(table.rows)} missed or not measured"
          f"{f', {len(still_open)} open as pending' if still_open else ''}")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
