#!/usr/bin/env python3
"""Copy a stitched netlist with one flop cut out of a scan chain, as a bad input for the scan checks."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import scan_chains  # noqa: E402


def net_text(bit):
    name = bit[0] if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bit[0]) else "\\" + bit[0] + " "
    return name if bit[1] is None else f"{name}[{bit[1]}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop to cut out, counted from the scan input")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = scan_chains.read_netlist(args.netlist)
    tracer = scan_chains.Tracer(modules[args.top], {}, "scan_in", "scan_out")
    segment = tracer.trace_chain(tracer.top, ("scan_out", args.chain))
    flops = [name for path, name in reversed(segment.flops)]
    if not 0 <= args.position < len(flops) - 1:
        print(f"chain {args.chain} has {len(flops)} flops; position {args.position} leaves no flop behind it")
        return 1
    removed = tracer.top.instances[flops[args.position]]
    following = flops[args.position + 1]
    bypass = net_text(removed.pins["SI"][0])

    # the next flop takes the removed flop's scan input
    text = Path(args.netlist).read_text()
    escaped = following if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", following) else "\\" + following
    statement = re.compile(r"(\s" + re.escape(escaped) + r"\s*\(.*?)\.SI\([^)]*\)(.*?\);)", re.S)
    text, count = statement.subn(lambda match: f"{match.group(1)}.SI({bypass}){match.group(2)}", text, count=1)
    if count != 1:
        print(f"no SI pin found on {following}")
        return 1
    Path(args.output).write_text(text)
    print(f"{args.output}: {removed.name} cut out of chain {args.chain} ({len(flops)} flops), "
          f"{following} now takes SI from {bypass.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
