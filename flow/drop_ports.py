#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into internal wires, for an equivalence check that leaves them out."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{port} is not a port of {args.top}")
    kept = [name for name in ports if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.netlist}")

    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
