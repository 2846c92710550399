"""Cells that a level gains between synthesis and its routed layout, by class and cause.

Reads the synthesized and final netlists and the final DEF, and writes the table as reStructuredText
and, with --classes, a Tcl dict of each class's added instances for class_slack.tcl. With --slack, the
worst setup and hold slack of each class from that script join the table.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("dsv_slice", "fakeram")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = ("BUF", "HB", "INV")
REGISTERS = ("DFF", "SDF", "ASYNC")

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", re.M)


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        instances[name.lstrip("\\").strip()] = (master, pins)
    ports = {}
    for direction, _, names in PORT.findall(text):
        for name in names.split(","):
            ports[name.strip()] = direction
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances, ports


def read_def_components(path):
    components = {}
    text = Path(path).read_text()
    block = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y))
    return components


def port_base(net):
    return net.split("[")[0]


class Netlist:
    def __init__(self, instances, ports):
        self.instances = instances
        self.ports = ports
        self.driver = {}
        self.loads = collections.defaultdict(list)
        blocks = []
        for name, (master, pins) in instances.items():
            if master.startswith(("dsv_slice", "fakeram")):
                blocks.append(name)
                continue
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # a block's pin drives its net where no cell or input port does
        for name in blocks:
            for pin, net in instances[name][1].items():
                if not net:
                    continue
                if net in self.driver or self.ports.get(port_base(net)) == "input":
                    self.loads[net].append((name, pin))
                else:
                    self.driver[net] = (name, pin)

    def is_input_port(self, net):
        return self.ports.get(port_base(net)) == "input" and net not in self.driver

    def is_output_port(self, net):
        return self.ports.get(port_base(net)) == "output"

    def master(self, name):
        return self.instances[name][0]

    def is_buffer(self, name):
        return self.master(name).startswith(BUFFERS)

    def output_net(self, name):
        for pin, net in self.instances[name][1].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def tree(self, name, same_kind):
        """Root driver and end loads of the buffer tree that holds name, through buffers of one kind."""
        head = name
        while True:
            net = self.instances[head][1].get("A")
            source = self.driver.get(net)
            if source and same_kind(source[0]) and self.is_buffer(source[0]):
                head = source[0]
            else:
                break
        root_net = self.instances[head][1].get("A")
        members, ends, pending = [], [], [head]
        while pending:
            member = pending.pop()
            members.append(member)
            net = self.output_net(member)
            for load, pin in self.loads.get(net, []):
                if same_kind(load) and self.is_buffer(load):
                    pending.append(load)
                else:
                    ends.append((load, pin))
            if net and self.is_output_port(net):
                ends.append((f"port {net}", "port"))
        return root_net, members, ends


def prefix_kind(prefix):
    return lambda name: name.startswith(prefix)


def hold_group(netlist, root_net, ends):
    source = netlist.driver.get(root_net)
    source_master = netlist.master(source[0]) if source else ""
    if netlist.is_input_port(root_net) or (source and source[0].startswith("input")):
        return "input ports"
    if any(not load.startswith("port ") and netlist.master(load).startswith("fakeram") for load, _ in ends):
        return "SRAM inputs"
    if any(load.startswith("port ") or load.startswith("output") for load, _ in ends):
        return "output ports"
    if source_master.startswith("dsv_slice") or any(
            not load.startswith("port ") and netlist.master(load).startswith("dsv_slice") for load, _ in ends):
        return "slice pins"
    if ends and all(pin == "SI" for _, pin in ends):
        return "scan links"
    return "elsewhere"


def repair_group(netlist, root_net, ends, far_slices):
    names = []
    for load, pin in ends:
        if load.startswith("port "):
            continue
        master, pins = netlist.instances[load]
        if master.startswith("dsv_slice"):
            names.append((load, pin))
    source = netlist.driver.get(root_net)
    if source and netlist.master(source[0]).startswith("dsv_slice"):
        pin = source[1]
        if pin.startswith("sret"):
            return "returns from the slices"
        return "other slice outputs"
    pins = {pin for _, pin in names}
    if any(pin.startswith("sreq") for pin in pins):
        far = any(load in far_slices for load, pin in names if pin.startswith("sreq"))
        return "requests to the far slices" if far else "requests to the near slices"
    if any(pin.startswith("sbeat_data") for pin in pins):
        return "refill beats to the slices"
    if pins:
        return "commands and other slice inputs"
    if netlist.is_input_port(root_net) or (source and source[0].startswith("input")):
        return "from input ports"
    if any(load.startswith("port ") or load.startswith("output") for load, _ in ends):
        return "to output ports"
    if source and "." in source[0]:
        return f"from registers of {source[0].split('.')[0]}"
    return "other logic"


def classify(synthesized, final, components):
    netlist = Netlist(*final)
    before = {name: master for name, (master, _) in synthesized[0].items()
              if not master.startswith(PHYSICAL + MACROS)}
    slices = {name: components[name][2] for name, (master, _) in final[0].items()
              if master.startswith("dsv_slice") and name in components}
    lowest = min(slices.values()) if slices else 0
    far_slices = {name for name, y in slices.items() if y == lowest}

    classes = collections.defaultdict(list)
    resized = collections.Counter()
    for name, (master, _) in netlist.instances.items():
        if master.startswith(PHYSICAL + MACROS):
            continue
        if name in before:
            if before[name] == master:
                continue
            old_size, new_size = re.sub(r"_ASAP7.*", "", before[name]), re.sub(r"_ASAP7.*", "", master)
            kind = "threshold" if old_size == new_size else "size"
            resized[kind] += 1
            classes[f"synthesized cells resized ({kind})"].append(name)
            continue
        if master.startswith("TIE"):
            classes["tie cells"].append(name)
        elif name.startswith("clkbuf") or name.startswith("clkload"):
            classes["clock tree buffers"].append(name)
        elif name.startswith(("input", "output")):
            classes["port buffers"].append(name)
        elif name.startswith("scan_out_buffer"):
            classes["scan output buffers"].append(name)
        elif name.startswith("hold"):
            classes["hold buffers"].append(name)
        elif name.startswith("rebuffer"):
            classes["placement and setup buffers"].append(name)
        elif name.startswith(("load_slew", "max_length", "max_cap", "split", "wire", "fanout")):
            classes["design repair buffers"].append(name)
        elif name.startswith("remap"):
            classes["rebuilt logic"].append(name)
        else:
            classes["other added cells"].append(name)

    # hold buffers by where they sit, repair buffers by the nets they drive
    groups = collections.defaultdict(list)
    for name in classes["hold buffers"]:
        root_net, _, ends = netlist.tree(name, prefix_kind("hold"))
        groups[f"hold buffers: {hold_group(netlist, root_net, ends)}"].append(name)
    repair = prefix_kind(("rebuffer", "load_slew", "max_length", "max_cap", "split", "wire", "fanout"))
    for kind in ("placement and setup buffers", "design repair buffers"):
        for name in classes[kind]:
            root_net, _, ends = netlist.tree(name, repair)
            groups[f"{kind}: {repair_group(netlist, root_net, ends, far_slices)}"].append(name)

    removed = [name for name in before if name not in netlist.instances]
    physical = sum(1 for master, _, _ in components.values() if master.startswith("TAPCELL"))
    return classes, groups, removed, physical, len(before)


def read_slack(path):
    slack = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] != "class":
            slack[fields[0]] = (fields[1], fields[2])
    return slack


def figure(value):
    try:
        return f"{float(value):+.1f}"
    except ValueError:
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--classes", help="Tcl dict of each class's instances, for class_slack.tcl")
    parser.add_argument("--slack", help="worst slack of each class, from class_slack.tcl")
    args = parser.parse_args()

    synthesized = read_netlist(args.synth)
    final = read_netlist(args.final)
    components = read_def_components(args.def_file)
    classes, groups, removed, physical, synthesized_count = classify(synthesized, final, components)
    slack = read_slack(args.slack) if args.slack else {}

    rows = []
    for name in sorted(classes):
        if name in ("hold buffers", "placement and setup buffers", "design repair buffers"):
            continue
        rows.append((name, len(classes[name])))
    for name in sorted(groups):
        rows.append((name, len(groups[name])))
    added = sum(len(members) for name, members in classes.items() if not name.startswith("synthesized"))
    placed = synthesized_count - len(removed) + added

    print(f"synthesized cells: {synthesized_count:,}; removed: {len(removed):,}; added: {added:,}; "
          f"as placed (no tap cells): {placed:,}; tap and end cap cells: {physical:,}")
    width = max(len(name) for name, _ in rows)
    header = ["class".ljust(width), "cells".rjust(6), "setup ps".rjust(9), "hold ps".rjust(9)]
    rule = " ".join("=" * len(item) for item in header)
    print(rule)
    print(" ".join(header))
    print(rule)
    for name, count in rows:
        setup, hold = slack.get(name, ("", ""))
        print(f"{name.ljust(width)} {count:6,} {figure(setup):>9} {figure(hold):>9}")
    print(rule)

    if args.classes:
        with open(args.classes, "w") as out:
            out.write("set classes [dict create]\n")
            for name, members in list(classes.items()) + list(groups.items()):
                if name == "hold buffers" or name in ("placement and setup buffers", "design repair buffers"):
                    continue
                out.write(f"dict set classes {{{name}}} {{{' '.join(members)}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
