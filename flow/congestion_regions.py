#!/usr/bin/env python3
"""Count the global router's congestion markers of the top by floorplan region.

Reads the congestion report that the flow writes at global route, the top's
DEF (for the slices' and SRAMs' placement) and the global router's log, and
prints how many overflowed gcells lie in the band, the channels and over each
slice. The router writes no report for a route without overflow, so a missing
or empty report passes only when the log's final congestion total is 0. Fails
on a log without that total, and on a report whose markers it cannot parse.
"""
import argparse
import collections
import os
import re
import sys

SLICE_W, SLICE_H = 149.958, 62.10


def final_total(path):
    """Overflowed gcell edges on the Total line of the router's final congestion report."""
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$",
                        open(path).read(), re.M)
    if not totals:
        sys.exit(f"congestion_regions: no final congestion total in {path}")
    return int(totals[-1])


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("report")
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--log", required=True)
    args = ap.parse_args()
    total = final_total(args.log)
    dbu = 1000
    slices = {}
    for line in open(args.def_file):
        m = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if m:
            dbu = int(m.group(1))
        m = re.match(r"\s*- (u_slice\d) dsv_slice \+ FIXED \( (\d+) (\d+) \)", line)
        if m:
            slices[m.group(1)] = (int(m.group(2)) / dbu, int(m.group(3)) / dbu)
    if len(slices) != 4:
        sys.exit(f"congestion_regions: found {len(slices)} slices in {args.def_file}, not 4")
    band_y = max(y for _, y in slices.values()) + SLICE_H

    def region(x, y):
        for name, (sx, sy) in sorted(slices.items()):
            if sx <= x <= sx + SLICE_W and sy <= y <= sy + SLICE_H:
                return "over " + name
        if y > band_y:
            return "band and the channel under it"
        return "channels between the slices"

    text = open(args.report).read() if os.path.exists(args.report) else ""
    counts = collections.Counter()
    blocks = text.split("violation type: ")[1:]
    for block in blocks:
        kind = block.split()[0]
        m = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not m:
            sys.exit("congestion_regions: a marker without a box: " + block.splitlines()[0])
        x0, y0, x1, y1 = map(float, m.groups())
        counts[(region((x0 + x1) / 2, (y0 + y1) / 2), kind)] += 1
    if not blocks and total:
        sys.exit(f"congestion_regions: no marker in {args.report}, but {total} overflowed edges in {args.log}")
    if blocks and not total:
        sys.exit(f"congestion_regions: {len(blocks)} markers in {args.report}, but none in {args.log}")
    print(f"{total} overflowed gcell edges, {len(blocks)} congested gcells; band from y = {band_y:.2f} um")
    for (where, kind), n in sorted(counts.items()):
        print(f"{where:34s} {kind:10s} {n:5d}")


if __name__ == "__main__":
    main()
