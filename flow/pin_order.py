#!/usr/bin/env python3
"""Write a level's pin order from its RTL port list."""

import argparse
import json
import re
import sys
from pathlib import Path

# groups by port prefix, each in the order of the RTL port list
SLICE_GROUPS = [
    ("top", 0.00, 0.42, ["sreq_", "sret_"]),
    ("top", 0.42, 0.50, ["core_", "scan_", "sinvalidate", "sidle", "sevents"]),
    ("top", 0.50, 1.00, ["smiss_", "scmd_", "sbeat_"]),
]
TOP_GROUPS = [
    ("top", 0.00, 0.50, ["req_", "ret_"]),
    ("top", 0.50, 1.00, ["rfq_", "rfr_"]),
    ("left", None, None, ["apb_p", "core_clk", "apb_clk", "core_rst_n", "apb_rst_n", "scan_"]),
]


def read_ports(rtl, module):
    text = Path(rtl).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\);", text, re.S)
    if not match:
        sys.exit(f"module {module} not found in {rtl}")
    header = match.group(1)
    header = header[header.index("(") + 1:]
    ports = []
    for declaration in header.split(","):
        words = declaration.split()
        if not words or words[0] not in ("input", "output", "inout"):
            sys.exit(f"unexpected port declaration '{declaration.strip()}' in {rtl}")
        ports.append(words[-1])
    return ports


def group_ports(ports, groups):
    placed = []
    taken = set()
    for edge, start, end, prefixes in groups:
        names = []
        for prefix in prefixes:
            for port in ports:
                if port.startswith(prefix) and port not in taken:
                    names.append(port)
                    taken.add(port)
        placed.append((edge, start, end, names))
    missing = [port for port in ports if port not in taken]
    if missing:
        sys.exit(f"ports without a group: {' '.join(missing)}")
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["dsv_slice", "dsv_top"])
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.floorplan).read_text())
    die = plan["die"]
    ports = read_ports(args.rtl, args.level)
    groups = group_ports(ports, SLICE_GROUPS if args.level == "dsv_slice" else TOP_GROUPS)

    lines = [f"# written by flow/pin_order.py from the port list of {args.level}", "set pin_order {"]
    for edge, start, end, names in groups:
        if edge == "top":
            begin, finish = die[0] + start * (die[2] - die[0]), die[0] + end * (die[2] - die[0])
        else:
            # west pins stand beside the band, next to the APB registers
            begin, finish = plan["band"][1], die[3]
        lines.append(f"  {{{edge} {begin:.3f} {finish:.3f} {{{' '.join(names)}}}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
