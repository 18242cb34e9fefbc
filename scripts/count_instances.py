#!/usr/bin/env python3
"""Count the placed standard-cell instances of a DEF against the planned size."""
import argparse
import re
import sys

PLANNED = 48000
CEILING = 96000
EXEMPT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--planned", type=int, default=PLANNED)
    parser.add_argument("--ceiling", type=int, default=CEILING)
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"count: no COMPONENTS section in {args.def_file}")
        return 1

    cells = 0
    exempt = 0
    macros = 0
    unplaced = 0
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)):
        print(f"count: {len(entries)} components read, the header says {section.group(1)}")
        return 1
    for _name, master, rest in entries:
        if master.startswith("fakeram"):
            macros += 1
        elif EXEMPT.match(master):
            exempt += 1
        else:
            cells += 1
            if not re.search(r"\+\s+(PLACED|FIXED)", rest):
                unplaced += 1

    share = 100.0 * cells / args.planned
    print(f"placed instances: {cells} ({share:.1f}% of the planned {args.planned}), "
          f"macros {macros}, taps/fill/decap {exempt} ({args.def_file})")
    if unplaced:
        print(f"count: {unplaced} instances are not placed")
        return 1
    if cells == 0 or cells > args.ceiling:
        print(f"count: {cells} instances lie outside 1 to {args.ceiling}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
