#!/usr/bin/env python3
"""Copy a GDS file with the dates of its library and structures set to zero, so that equal layouts give equal files."""

import struct
import sys
from pathlib import Path

# record types whose data are twelve two-byte date fields
DATED = {0x0102, 0x0502}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_zero_dates.py IN.gds OUT.gds")
    data = bytearray(Path(sys.argv[1]).read_bytes())
    position = 0
    dated = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            sys.exit(f"{sys.argv[1]}: bad record length {length} at byte {position}")
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
            dated += 1
        if kind == 0x0400:
            break
        position += length
    else:
        sys.exit(f"{sys.argv[1]}: no end of library record")
    if dated == 0:
        sys.exit(f"{sys.argv[1]}: no dated record")
    Path(sys.argv[2]).write_bytes(data)


if __name__ == "__main__":
    main()
