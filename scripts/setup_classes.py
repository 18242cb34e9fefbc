#!/usr/bin/env python3
"""Classes of the worst setup endpoints of a layout stage.

Reads the JSON path report of flow/setup_paths.tcl (one path per endpoint),
keeps the worst COUNT paths over all path groups, and classes each by where
it starts and ends:

  crossing     a path between clocks, or under a max-delay bound
  port in      from an input port; port out: to an output port
  reset        from a reset synchronizer's last stage (the synchronous reset's fan-out)
  SRAM read    from a bank's read data
  SRAM input   to a bank's address, data or enable pins
  aligner      from the reference aligner to the lanes
  lanes        within the lanes' XOR-and-count trees, or from the search's rows into them
  min tree     into the minimum tree that reduces the lanes' counts
  running min  into the running minimum's compare and update
  candidates   from or into the candidate unit (the candidate loop)
  other        the rest, by the units at both ends

Each class gets its count, worst slack, median logic depth (cells on the data
path, the launching register's clock-to-output included), and the shares of
the data path's delay in cells and wires, with the clock's part: the launch
clock's latency less the capture clock's and less the common path's credit,
which a late launch adds to the path. At placement the clocks are ideal, and
for port paths the column is empty: a port's delay counts from the
registers' mean arrival, which no clock path of the report shows. Times in ps. A report that can't be read, or fewer paths than asked
for where the report has fewer endpoints than that, fails.
"""
import argparse
import json
import statistics
import sys

UNITS = [
    ("u_core.u_ref_path.u_aligner", "aligner"),
    ("u_core.u_search.g_lane", "lanes"),
    ("u_core.u_search.u_min_tree", "min tree"),
    ("u_core.u_search.u_running_min", "running min"),
    ("u_core.u_search", "search"),
    ("u_core.u_candidate_unit", "candidates"),
]


def unit_of(name):
    """The unit of an instance or pin name, by its hierarchical prefix."""
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    parts = name.split(".")
    if len(parts) >= 3 and parts[0] == "u_core":
        return ".".join(parts[:2])
    return parts[0].split("/")[0]


def classify(check):
    start = check["startpoint"]
    end = check["endpoint"]
    source = check.get("source_path") or []
    start_cell = source[0]["cell"] if source else ""
    target = check.get("target_clock_path") or []
    end_cell = ""
    if target:
        end_cell = target[-1].get("cell", "")
    if check.get("type") == "path_delay" or check.get("source_clock") != check.get("target_clock", check.get("source_clock")):
        return "crossing"
    if "/" not in start:
        return "port in"
    if "/" not in end:
        return "port out"
    if "_reset.stage2" in start:
        return "reset"
    if start_cell.startswith("fakeram"):
        return "SRAM read"
    if end_cell.startswith("fakeram"):
        return "SRAM input"
    su, eu = unit_of(start), unit_of(end)
    if su == "aligner" and eu == "lanes":
        return "aligner"
    if eu == "lanes":
        return "lanes"
    if eu == "min tree":
        return "min tree"
    if eu == "running min":
        return "running min"
    if su == "candidates" or eu == "candidates":
        return "candidates"
    return "other: %s > %s" % (su, eu)


def figures(check):
    """Slack, depth, cell and wire delay of the data path, and the clock's part (ps)."""
    ps = 1e12
    source = check.get("source_path") or []
    cell = wire = 0.0
    depth = 0
    launch = check["source_clock_path"][-1]["arrival"] * ps if check.get("source_clock_path") else 0.0
    previous = None
    for point in source:
        if previous is not None:
            step = (point["arrival"] - previous["arrival"]) * ps
            if point.get("instance") == previous.get("instance") and point.get("instance"):
                cell += step
                depth += 1
            else:
                wire += step
        previous = point
    if source:
        # the launching register's clock-to-output, or an input port's delay
        first = source[0]["arrival"] * ps - launch
        if "/" in check["startpoint"]:
            cell += first
            depth += 1
    capture = check["target_clock_path"][-1]["arrival"] * ps if check.get("target_clock_path") else 0.0
    crpr = float(check.get("crpr") or 0.0) * ps
    clock = launch - capture - crpr
    if "/" not in check["startpoint"] or "/" not in check["endpoint"]:
        # a port's delay counts from the registers' mean arrival, not from a clock path
        clock = None
    return {
        "slack": check["slack"] * ps,
        "depth": depth,
        "cell": cell,
        "wire": wire,
        "clock": clock,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="JSON path report of flow/setup_paths.tcl")
    parser.add_argument("--count", type=int, default=300, help="worst endpoints to class")
    parser.add_argument("--title", default="", help="title line of the table")
    parser.add_argument("--paths", help="also write each path's class and figures to this TSV")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
        checks = json.loads(text[text.index("{"):])["checks"]
    except (OSError, ValueError, KeyError) as error:
        print("setup_classes: FAIL the report %s can't be read: %s" % (args.report, error))
        return 1
    seen = {}
    for check in checks:
        try:
            end = check["endpoint"]
            slack = float(check["slack"])
        except (KeyError, TypeError, ValueError):
            print("setup_classes: FAIL a path without endpoint or slack in %s" % args.report)
            return 1
        if end not in seen or slack < float(seen[end]["slack"]):
            seen[end] = check
    worst = sorted(seen.values(), key=lambda c: float(c["slack"]))[: args.count]
    if len(worst) < min(args.count, len(seen)) or not worst:
        print("setup_classes: FAIL no paths in %s" % args.report)
        return 1
    classes = {}
    rows = []
    for check in worst:
        name = classify(check)
        fig = figures(check)
        classes.setdefault(name, []).append(fig)
        rows.append((name, check["startpoint"], check["endpoint"], fig))
    if args.title:
        print(args.title)
    print("%d worst endpoints of %d, slack from %.1f to %.1f ps" % (len(worst), len(seen), rows[0][3]["slack"], rows[-1][3]["slack"]))
    header = "%-40s %6s %9s %6s %7s %7s %8s" % ("class", "count", "worst ps", "depth", "cell %", "wire %", "clock ps")
    print(header)
    print("-" * len(header))
    for name, figs in sorted(classes.items(), key=lambda item: min(f["slack"] for f in item[1])):
        total_cell = sum(f["cell"] for f in figs)
        total_wire = sum(f["wire"] for f in figs)
        total = total_cell + total_wire
        clocks = [f["clock"] for f in figs if f["clock"] is not None]
        print("%-40s %6d %9.1f %6.0f %7.0f %7.0f %8s" % (
            name[:40], len(figs), min(f["slack"] for f in figs),
            statistics.median(f["depth"] for f in figs),
            100 * total_cell / total if total else 0, 100 * total_wire / total if total else 0,
            "%.1f" % statistics.median(clocks) if clocks else "-"))
    if args.paths:
        with open(args.paths, "w") as out:
            out.write("class\tstart\tend\tslack_ps\tdepth\tcell_ps\twire_ps\tclock_ps\n")
            for name, start, end, fig in rows:
                out.write("%s\t%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%s\n" % (
                    name, start, end, fig["slack"], fig["depth"], fig["cell"], fig["wire"],
                    "-" if fig["clock"] is None else "%.1f" % fig["clock"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
