#!/usr/bin/env python3
"""Compares the port timing of a Liberty view with flat timing of the same layout."""

import argparse
import re
import sys

# PORT GROUPS
GROUPS = [
    ("plane reads", r"(cur|ref)_rd_"),
    ("plane write", r"plane_wr_"),
    ("vectors in", r"vec_in_"),
    ("vectors out", r"vec_out_"),
    ("luma", r"luma_"),
    ("AHB-Lite", r"ahb_"),
    ("scan data", r"scan_(in|out)\["),
    ("scan enable", r"scan_en$"),
    ("resets", r"\w+_rst_n$"),
    ("clocks", r"\w+_clk$"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"{path}:{line_number}: not a number: {text!r}")


def read_table(path):
    """Rows by (port, check), output arrivals, the direction of each port, and the ports with exceptions."""
    rows, arrivals, directions, exceptions, ended = {}, {}, {}, {}, False
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise SystemExit(f"{path}:{line_number}: line after the end mark")
            if kind == "end" and len(fields) == 1:
                ended = True
            elif kind == "port" and len(fields) == 4 and fields[3] == "clock":
                directions[fields[1]] = "clock"
            elif kind == "port" and len(fields) == 5 and fields[4] == "none":
                directions[fields[1]] = fields[2]
                rows[(fields[1], fields[3])] = None
            elif kind == "port" and len(fields) == 9 and fields[3] in ("setup", "hold"):
                directions[fields[1]] = fields[2]
                slack, arrival, required, crpr = (number(value, path, line_number) for value in fields[4:8])
                rows[(fields[1], fields[3])] = dict(slack=slack, arrival=arrival, required=required,
                                                    crpr=crpr, other=fields[8])
            elif kind == "arrival" and len(fields) == 3 and fields[2] == "none":
                arrivals[fields[1]] = None
            elif kind == "arrival" and len(fields) == 4:
                arrivals[fields[1]] = dict(hold=number(fields[2], path, line_number),
                                           setup=number(fields[3], path, line_number))
            elif kind == "exception" and len(fields) == 3:
                exceptions.setdefault(fields[1], set()).add(fields[2])
            elif kind in ("reference", "dropped"):
                pass
            else:
                raise SystemExit(f"{path}:{line_number}: line not understood: {line.rstrip()}")
    if not ended:
        raise SystemExit(f"{path}: no end mark, the session stopped early")
    return rows, arrivals, directions, exceptions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat")
    parser.add_argument("view")
    parser.add_argument("--name", required=True, help="view name for the report, such as func_slow")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference that passes, in ps")
    args = parser.parse_args()

    flat, flat_arrivals, flat_directions, _ = read_table(args.flat)
    view, view_arrivals, view_directions, exceptions = read_table(args.view)
    faults = []

    # SAME PORTS ON BOTH SIDES
    for port in sorted(set(flat_directions) ^ set(view_directions)):
        side = "view" if port in flat_directions else "flat timing"
        faults.append(f"{port} is missing from the {side}")
    for port in sorted(set(flat_directions) & set(view_directions)):
        if flat_directions[port] != view_directions[port]:
            faults.append(f"{port} is {flat_directions[port]} in flat timing and {view_directions[port]} in the view")
    for key in sorted(set(flat) ^ set(view)):
        if key[0] in flat_directions and key[0] in view_directions:
            faults.append(f"{key[0]} {key[1]} is missing from one side")

    # DIFFERENCES
    # Inputs compare slack, which the view gets from its setup and hold arcs. Outputs compare
    # the latest and earliest arrival at the port, which is what the view's clock-to-output
    # arcs carry. Their slack also differs by the clock reconvergence credit of the flat path,
    # which the view can't give, so that credit is shown beside them.
    table = {}
    for (port, check), flat_row in sorted(flat.items()):
        if (port, check) not in view:
            continue
        view_row = view[(port, check)]
        direction = flat_directions[port]
        judged = port not in exceptions
        group = (group_of(port) if judged else "ports with exceptions", direction)
        entry = table.setdefault(group, dict(ports=set(), setup=None, hold=None, crpr=0.0, untimed=0))
        entry["ports"].add(port)
        if (flat_row is None) != (view_row is None):
            side = "flat timing" if flat_row is None else "the view"
            if judged:
                faults.append(f"{port} {check} is not timed in {side}")
            else:
                entry["untimed"] += 1
            continue
        if flat_row is None:
            entry["untimed"] += 1
            continue
        if direction == "output":
            flat_arrival, view_arrival = flat_arrivals.get(port), view_arrivals.get(port)
            if flat_arrival is None or view_arrival is None:
                faults.append(f"{port} has no arrival on one side")
                continue
            difference = view_arrival[check] - flat_arrival[check]
            entry["crpr"] = max(entry["crpr"], abs(flat_row["crpr"]))
            what = f"arrival {view_arrival[check]:.2f} ps in the view and {flat_arrival[check]:.2f} ps flat"
        else:
            difference = view_row["slack"] - flat_row["slack"]
            what = f"slack {view_row['slack']:.2f} ps in the view and {flat_row['slack']:.2f} ps flat"
        if entry[check] is None or abs(difference) > abs(entry[check][0]):
            entry[check] = (difference, port)
        if judged and abs(difference) > args.tolerance:
            faults.append(f"{port} {check}: {what}, {difference:+.2f} ps apart")

    # REPORT
    print(f"view {args.name}: {args.view} against {args.flat}, tolerance {args.tolerance:g} ps")
    print(f"{'group':24} {'dir':6} {'ports':>5}  {'setup diff':>10} {'worst port':24} "
          f"{'hold diff':>10} {'worst port':24} {'CRPR':>6}")
    order = [name for name, _ in GROUPS] + ["other", "ports with exceptions"]
    for (group, direction), entry in sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        cells = []
        for check in ("setup", "hold"):
            if entry[check] is None:
                cells += ["untimed" if entry["untimed"] else "-", ""]
            else:
                cells += [f"{entry[check][0]:+.2f}", entry[check][1]]
        print(f"{group:24} {direction:6} {len(entry['ports']):5}  {cells[0]:>10} {cells[1]:24} "
              f"{cells[2]:>10} {cells[3]:24} {entry['crpr']:6.2f}")
    for port, commands in sorted(exceptions.items()):
        print(f"not judged: {port} has {', '.join(sorted(commands))} in the constraints, which the view leaves out")
    for fault in faults:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"VIEW CHECK {verdict} {args.name}: {len(faults)} faults, "
          f"{len(flat_directions)} ports, {len(exceptions)} not judged")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
