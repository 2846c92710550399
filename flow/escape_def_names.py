"""Escape the brackets of instance names in a DEF.

The router writes register names such as smiss_data[0]$_DFFE_PP_ with bare
brackets. OpenROAD then takes them for bus bits, and its own SPEF of the
layout no longer names those instances as it reads them back.
"""
import re
import sys

BARE = re.compile(r"(?<!\\)([\[\]])")
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def escape(name):
    return BARE.sub(r"\\\1", name)


def escape_pin(match):
    owner, pin = match.groups()
    if owner not in ("*", "PIN"):
        owner = escape(owner)
    return "( %s %s )" % (owner, pin)


def main(source, target):
    section = None
    escaped = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "COMPONENTS" and words[:1] == ["-"] and BARE.search(words[1]):
                line = line.replace(words[1], escape(words[1]), 1)
                escaped += 1
            elif section in ("NETS", "SPECIALNETS") and "(" in line:
                line = PIN.sub(escape_pin, line)
            outfile.write(line)
    print("instances escaped: %d" % escaped)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
