#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SUFFIX = "_ASAP7_75t_"


def lef_cells(path):
    with open(path) as lef:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as lib:
        return set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', lib.read(), re.M))


def removal_reasons(base):
    reasons = []
    if re.search(r"xp\d", base):
        reasons.append("drive below x1")
    if re.match(r"(FA|HA)x", base):
        reasons.append("full or half adder")
    gate = re.match(r"(AOI|AO|OAI|OA)(\d+)x", base)
    if gate:
        terms = [int(digit) for digit in gate.group(2)]
        if max(terms) >= 3:
            reasons.append(f"{gate.group(1)} term of {max(terms)} inputs")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-dont-use", nargs="*", default=["DFFHQx4"],
                        help="cells on the list that the layout flow must not add")
    args = parser.parse_args()

    approved, removed = [], []
    for flavour, vt in FLAVOURS.items():
        lef_path = os.path.join(args.platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        cells = lef_cells(lef_path)
        if not cells:
            sys.exit(f"no MACRO in {lef_path}")

        # Every logic cell needs timing at all three corners
        lib_dir = os.path.join(args.platform, "lib", "NLDM")
        for corner in CORNERS:
            timed = set()
            for name in sorted(os.listdir(lib_dir)):
                if re.match(rf"asap7sc7p5t_[A-Z]+_{vt}_{corner}_nldm_\d+\.lib(\.gz)?$", name):
                    timed |= liberty_cells(os.path.join(lib_dir, name))
            untimed = {cell for cell in cells - timed if not PHYSICAL.match(cell)}
            if untimed:
                sys.exit(f"{flavour} {corner}: no Liberty view for {' '.join(sorted(untimed))}")

        for cell in sorted(cells):
            base, _, tag = cell.partition(SUFFIX)
            if tag != flavour:
                sys.exit(f"unexpected cell name {cell} in {lef_path}")
            reasons = [] if PHYSICAL.match(base) else removal_reasons(base)
            if reasons:
                removed.append((cell, "; ".join(reasons)))
            else:
                approved.append(cell)

    # Flavour-blind patterns, checked against both lists
    patterns = sorted({cell.partition(SUFFIX)[0] + SUFFIX + "*" for cell, _ in removed})
    for pattern in patterns:
        hits = fnmatch.filter(approved, pattern)
        if hits:
            sys.exit(f"pattern {pattern} would bar approved {hits[0]}")
    flow_patterns = [name + SUFFIX + "*" for name in args.flow_dont_use]
    for pattern in flow_patterns:
        if not fnmatch.filter(approved, pattern):
            sys.exit(f"flow dont-use {pattern} matches no approved cell")
    for needed in ("ICGx1" + SUFFIX + "R", "BUFx4" + SUFFIX + "R", "TIEHIx1" + SUFFIX + "R", "TIELOx1" + SUFFIX + "R"):
        if needed not in approved:
            sys.exit(f"{needed} must stay on the list")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as out:
        out.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "removed.txt"), "w") as out:
        out.writelines(f"{cell}\t{reason}\n" for cell, reason in removed)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write(" ".join(patterns) + "\n")
    with open(os.path.join(args.out, "dont_use_flow.txt"), "w") as out:
        out.write(" ".join(patterns + flow_patterns) + "\n")

    print(f"cells: {len(approved)} approved, {len(removed)} removed, {len(patterns)} dont-use patterns")
    for flavour in FLAVOURS:
        kept = sum(cell.endswith(SUFFIX + flavour) for cell in approved)
        print(f"  {flavour}: {kept} approved")


if __name__ == "__main__":
    main()
