#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist for equivalence: outputs made inner wires, cells without logic left out")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop", action="append", default=[], help="pattern of cells without logic (fill, taps)")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(rf"^\s*module\s+\\?{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        sys.exit(f"no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    # Output ports
    for name in args.port:
        if name not in ports:
            sys.exit(f"{args.top} has no port {name}")
        ports.remove(name)
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?{re.escape(name)}\s*;)",
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"no single output declaration of {name}")

    # Cells without logic, which have no Liberty view
    dropped = 0

    def drop(match):
        nonlocal dropped
        if any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop):
            dropped += 1
            return ""
        return match.group(0)

    body = re.sub(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\([^;]*\)\s*;[ \t]*\n", drop, body, flags=re.M)

    new_header = text[header.start():header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()]
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"{args.output}: {len(args.port)} ports made wires, {dropped} cells without logic left out")


if __name__ == "__main__":
    main()
