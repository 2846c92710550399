#!/usr/bin/env python3
"""Write the record of the top's metal-only ECO: the spare cells it used, the nets it rerouted, the wiring
it changed on each layer and the sign-off figures before and after."""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent
ROOT = FLOW.parent
sys.path.insert(0, str(FLOW))
sys.path.insert(0, str(FLOW / "eco"))

import check_floorplan
from check_targets import PHYSICAL, SPARE_NAME, SPARE_TIE_NET, cell_changes
from eco_record import CHANGES, ESTIMATE_NOTE, ESTIMATES, FIGURES, load

TOKEN = re.compile(r"[()]|[^\s()]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(ValueError):
    pass


def relative(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# layer types and order, and the layers of each fixed via
def read_tech(path):
    layers, vias = {}, {}
    block = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if block is None:
            if len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") and words[-1] != ";":
                block = (words[0], words[1])
                if words[0] == "VIA":
                    vias[words[1]] = []
        elif words == ["END", block[1]]:
            block = None
        elif block[0] == "LAYER" and words[0] == "TYPE":
            layers[block[1]] = words[1]
        elif block[0] == "VIA" and words[0] == "LAYER":
            vias[block[1]].append(words[1])
    if not layers or not vias:
        raise DefError(f"{relative(path)} defines no layers or vias")
    return layers, vias


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"{relative(path)} has no {name} section")
    return match.group(1)


# the DEF's own vias, with their layers given by a rule or by their shapes
def read_vias(text, path):
    if not re.search(r"^VIAS \d+ ;", text, re.M):
        return {}
    vias = {}
    for statement in section(text, "VIAS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"{relative(path)}: unreadable via {statement.strip()[:80]}")
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        vias[words[1]] = list(rule.groups()) if rule else re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement)
    return vias


class Wiring:
    def __init__(self, layers, vias):
        self.layers = layers
        self.vias = {}
        for name, via_layers in vias.items():
            cuts = [layer for layer in via_layers if layers.get(layer) == "CUT"]
            metals = sorted({layer for layer in via_layers if layers.get(layer) == "ROUTING"})
            if len(cuts) == 1 and len(metals) == 2:
                self.vias[name] = (cuts[0], metals)

    def point(self, values, last, where):
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise DefError(f"{where}: unreadable point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y) + tuple(int(value) for value in values[2:])

    # each wire, patch and via of one net's routing, counted, so that two routings compare as multisets
    def read(self, tokens, where):
        elements = Counter()
        layer, last, index = None, None, 0
        new_layer = True
        while index < len(tokens):
            token = tokens[index]
            if new_layer:
                if self.layers.get(token) != "ROUTING":
                    raise DefError(f"{where}: {token} is no routing layer")
                layer, last, new_layer = token, None, False
                index += 1
            elif token == "NEW":
                new_layer = True
                index += 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token in ("(", "RECT", "VIRTUAL"):
                start = index + (token != "(")
                if start >= len(tokens) or tokens[start] != "(" or ")" not in tokens[start:]:
                    raise DefError(f"{where}: unclosed point after {token}")
                close = tokens.index(")", start)
                values = tokens[start + 1:close]
                if token == "RECT":
                    if last is None or len(values) != 4:
                        raise DefError(f"{where}: unreadable RECT")
                    elements[("patch", layer, last[:2], tuple(int(value) for value in values))] += 1
                else:
                    point = self.point(values, last, where)
                    if last is not None:
                        elements[("wire" if token == "(" else "virtual", layer) + tuple(sorted((last, point)))] += 1
                    last = point
                index = close + 1
            else:
                if token not in self.vias:
                    raise DefError(f"{where}: unknown via {token}")
                cut, metals = self.vias[token]
                if last is None or layer not in metals:
                    raise DefError(f"{where}: via {token} is not placed on {layer}")
                elements[("via", cut, token, last[:2])] += 1
                layer = metals[1] if layer == metals[0] else metals[0]
                index += 1 + (index + 1 < len(tokens) and tokens[index + 1] in ORIENTS)
        return elements


# every net's pins and routing
def read_nets(text, path, wiring):
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{relative(path)}: unreadable net {statement.strip()[:80]}")
        name = tokens[1]
        where = f"{relative(path)}, net {name}"
        pins, index = [], 2
        while index < len(tokens) and tokens[index] == "(":
            if ")" not in tokens[index:]:
                raise DefError(f"{where}: unclosed pin")
            close = tokens.index(")", index)
            if close - index < 3:
                raise DefError(f"{where}: unreadable pin")
            pins.append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        elements = Counter()
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 == len(tokens):
                raise DefError(f"{where}: unreadable at {' '.join(tokens[index:index + 4])}")
            end = next((i for i in range(index + 1, len(tokens)) if tokens[i] == "+"), len(tokens))
            if tokens[index + 1] in WIRING:
                elements += wiring.read(tokens[index + 2:end], where)
            index = end
        nets[name] = {"pins": pins, "wiring": elements}
    return nets


def read_layout(path, tech):
    if not Path(path).is_file():
        raise DefError(f"no layout {relative(path)}")
    text = Path(path).read_text()
    try:
        layout = check_floorplan.read_def(path)
    except (AttributeError, ValueError, IndexError) as error:
        raise DefError(f"{relative(path)}: unreadable header, components or pins ({error})") from None
    layers, vias = tech
    layout["nets"] = read_nets(text, path, Wiring(layers, vias | read_vias(text, path)))
    return layout


def pin_nets(layout):
    return {pin: name for name, net in layout["nets"].items() for pin in net["pins"]}


# a spare is used when any of its pins changed net: inputs taken off the tie net, outputs connected
def used_spares(start, final):
    before, after = pin_nets(start), pin_nets(final)
    masters = {c["name"]: c["master"] for c in final["components"]
               if SPARE_NAME.match(c["name"]) and not c["master"].startswith(PHYSICAL)}
    pins = {}
    for instance, pin in before.keys() | after.keys():
        if instance in masters:
            pins.setdefault(instance, set()).add(pin)
    used = {}
    for instance, names in sorted(pins.items()):
        changes = {"untied": [], "connected": [], "other": []}
        for pin in sorted(names):
            old, new = before.get((instance, pin)), after.get((instance, pin))
            if old == new:
                continue
            if old is not None and SPARE_TIE_NET.match(old):
                changes["untied"].append(f"{pin} to {literal(new)}" if new else f"{pin} left open")
            elif old is None:
                changes["connected"].append(f"{pin} to {literal(new)}")
            else:
                changes["other"].append(f"{pin} from {literal(old)} to {literal(new)}" if new
                                        else f"{pin} off {literal(old)}")
        if any(changes.values()):
            used[instance] = {"master": masters[instance]} | changes
    return used, Counter(masters.values())


def rerouted_nets(start, final):
    nets = {}
    for name in sorted(start["nets"].keys() | final["nets"].keys()):
        old = start["nets"].get(name, {}).get("wiring", Counter())
        new = final["nets"].get(name, {}).get("wiring", Counter())
        if name in start["nets"] and name in final["nets"] and old == new:
            continue
        change = "added" if name not in start["nets"] else "removed" if name not in final["nets"] else "rerouted"
        nets[name] = {"change": change, "removed": old - new, "added": new - old}
    return nets


def layer_changes(nets, layers):
    order = {name: index for index, name in enumerate(layers)}
    totals = {}
    for net in nets.values():
        for side in ("removed", "added"):
            for element, count in net[side].items():
                totals.setdefault(element[1], Counter())[side] += count
    return sorted(totals.items(), key=lambda item: (order.get(item[0], len(order)), item[0]))


def check_run(data, report, layout_path):
    digest = sha256(layout_path)
    if not any(Path(path).name == Path(layout_path).name and value == digest
               for path, value in data.get("inputs", {}).items()):
        raise DefError(f"{relative(report)} is not a sign-off run of {relative(layout_path)}")


def literal(name):
    return f"``{name}``"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder holding both layouts")
    parser.add_argument("--start", type=Path, help="layout the ECO started from (BUILD/dsv_top_eco/final/dsv_top.def)")
    parser.add_argument("--final", type=Path, help="layout after the ECO (BUILD/dsv_top_metal_eco/final/dsv_top.def)")
    parser.add_argument("--before", type=Path, help="sign-off report of the start (BUILD/signoff/dsv_top_eco)")
    parser.add_argument("--after", type=Path, help="sign-off report of the ECO (BUILD/signoff/dsv_top_metal_eco)")
    parser.add_argument("--tech-lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
                        / "asap7_tech_1x_201209.lef", help="technology LEF, for the layers and the fixed vias")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    start_path = args.start or args.build / "dsv_top_eco" / "final" / "dsv_top.def"
    final_path = args.final or args.build / "dsv_top_metal_eco" / "final" / "dsv_top.def"
    before_path = args.before or args.build / "signoff" / "dsv_top_eco" / "report.json"
    after_path = args.after or args.build / "signoff" / "dsv_top_metal_eco" / "report.json"

    try:
        tech = read_tech(args.tech_lef)
        reports = {"before": load(before_path), "after": load(after_path)}
        start = read_layout(start_path, tech)
        final = read_layout(final_path, tech)
        check_run(reports["before"], before_path, start_path)
        check_run(reports["after"], after_path, final_path)
    except (OSError, ValueError) as error:
        sys.exit(f"metal_eco_record: {error}")

    changes, fill = cell_changes(start, final)
    used, spares = used_spares(start, final)
    nets = rerouted_nets(start, final)
    layers = layer_changes(nets, tech[0])

    lines = ["Metal-only ECO record of the top", "================================", "",
             f"Generated by flow/metal_eco/metal_eco_record.py from the start layout {relative(start_path)}, "
             f"the final layout {relative(final_path)} and their sign-off reports {relative(before_path)} and "
             f"{relative(after_path)}.", ""]

    lines += ["Cells", "-----", "",
              "The ECO added {:,}, removed {:,}, resized {:,} and moved {:,} cells. Fill, tap and decap cells "
              "are compared by master and place.".format(
                  *(len(changes[change]) + fill[change] for change in ("added", "removed", "resized", "moved"))), ""]
    named = [(change, name) for change, names in changes.items() for name in names]
    if named:
        lines += table(("cell", "change"), [(literal(name), change) for change, name in named])

    lines += ["Spare cells used", "----------------", "",
              f"{len(used)} of {sum(spares.values())} spare cells were used.", ""]
    by_master = Counter(spare["master"] for spare in used.values())
    lines += table(("cell", "used", "spares"),
                   [(literal(master), f"{by_master[master]}", f"{count:,}") for master, count in sorted(spares.items())])
    if used:
        lines += table(("instance", "cell", "inputs taken off the tie net", "pins connected", "other changes"),
                       [(literal(name), literal(spare["master"]),
                         *(", ".join(spare[kind]) or "none" for kind in ("untied", "connected", "other")))
                        for name, spare in used.items()])

    counts = Counter(net["change"] for net in nets.values())
    lines += ["Rerouted nets", "-------------", "",
              f"{len(nets)} nets differ in their routing: {counts['rerouted']} rerouted, {counts['added']} added "
              f"and {counts['removed']} removed.", ""]
    if nets:
        lines += table(("net", "change", "segments removed", "segments added"),
                       [(literal(name), net["change"], f"{sum(net['removed'].values()):,}",
                         f"{sum(net['added'].values()):,}") for name, net in nets.items()])

    lines += ["Wiring by layer", "---------------", "",
              "Segments are wires, patches and vias of the rerouted nets, vias on their cut layer.", ""]
    if layers:
        lines += table(("layer", "segments removed", "segments added"),
                       [(layer, f"{count['removed']:,}", f"{count['added']:,}") for layer, count in layers])

    missing = []
    rows = [("verdict", reports["before"]["verdict"], reports["after"]["verdict"])]
    for key, label, scale, form in FIGURES:
        cells = []
        for stage in ("before", "after"):
            value = reports[stage]["figures"].get(key)
            if value is None:
                missing.append(f"{stage}: {key}")
            cells.append("missing" if value is None else form.format(value * scale))
        rows.append((label + (" (estimate)" if key in ESTIMATES else ""), *cells))
    for key in CHANGES:
        value = reports["after"]["figures"].get(key)
        rows.append((key.replace("_", " ") + ", sign-off", "", "-" if value is None else f"{value:,}"))
    lines += ["Sign-off figures", "----------------", ""]
    lines += table(("figure", "before", "after"), rows)
    lines += [ESTIMATE_NOTE]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"spare cells used: {len(used)} of {sum(spares.values())}"
          + "".join(f", {count} {master}" for master, count in sorted(by_master.items())))
    print(f"nets rerouted: {len(nets)} ({counts['rerouted']} rerouted, {counts['added']} added, "
          f"{counts['removed']} removed)")
    for layer, count in layers:
        print(f"{layer}: {count['removed']:,} segments removed, {count['added']:,} added")
    print(f"written: {relative(args.output)}")
    if missing:
        sys.exit("metal_eco_record: missing " + "; ".join(missing))


if __name__ == "__main__":
    main()
