#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import EXEMPT, MACROS, matches, read_design  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", help="macro master pattern (default fakeram*)")
    args = parser.parse_args()
    macros = args.macro or MACROS

    # Fill, taps and decaps are left out so that filling a layout can't dilute the share
    counts = read_design(args.design)
    by_vt = collections.Counter()
    unknown = collections.Counter()
    for cell, count in counts.items():
        if matches(cell, macros) or matches(cell, EXEMPT):
            continue
        flavour = cell.rpartition("_ASAP7_75t_")[2] if "_ASAP7_75t_" in cell else ""
        if flavour in FLAVOURS:
            by_vt[FLAVOURS[flavour]] += count
        else:
            unknown[cell] += count
    if unknown:
        for cell, count in sorted(unknown.items()):
            print(f"  no threshold flavour: {cell} {count}", file=sys.stderr)
        sys.exit(2)

    total = sum(by_vt.values())
    if not total:
        print(f"{args.design} holds no standard cell", file=sys.stderr)
        sys.exit(2)
    for vt in FLAVOURS.values():
        if by_vt[vt]:
            print(f"  {vt:5} {by_vt[vt]:8} {100.0 * by_vt[vt] / total:6.2f}%")
    share = 100.0 * by_vt["SLVT"] / total
    verdict = "within" if share <= args.max_slvt else "over"
    print(f"SLVT share: {share:.2f}% of {total} instances, {verdict} {args.max_slvt:g}% ({args.design})")
    sys.exit(0 if share <= args.max_slvt else 1)


if __name__ == "__main__":
    main()
