#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import gzip
import re
import sys

EXEMPT = ["FILLER*_ASAP7_75t_*", "TAPCELL*_ASAP7_75t_*", "DECAP*_ASAP7_75t_*"]
MACROS = ["fakeram*"]
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "timeunit", "timeprecision",
}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\"[^\"]*\"|\S")


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def skip_group(tokens, at):
    depth = 0
    while at < len(tokens):
        if tokens[at] == "(":
            depth += 1
        elif tokens[at] == ")":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1
    raise Unreadable("unbalanced parentheses")


def read_verilog(path):
    """Leaf instance counts by cell type, hierarchy flattened from the top module."""
    tokens = verilog_tokens(read_text(path))
    modules = {}
    at = 0
    while at < len(tokens):
        if tokens[at] != "module":
            raise Unreadable(f"expected module, found {tokens[at]!r}")
        name = tokens[at + 1]
        while tokens[at] != ";":
            at = skip_group(tokens, at) if tokens[at] == "(" else at + 1
        at += 1
        instances = collections.Counter()
        while tokens[at] != "endmodule":
            word = tokens[at]
            if word in DECLARATIONS:
                while tokens[at] != ";":
                    at += 1
                at += 1
                continue
            if not re.match(r"[A-Za-z_\\]", word):
                raise Unreadable(f"unexpected {word!r} in module {name}")
            at += 1
            if tokens[at] == "#":
                at = skip_group(tokens, at + 1)
            while True:
                if not re.match(r"[A-Za-z_\\]", tokens[at]):
                    raise Unreadable(f"instance of {word} without a name in module {name}")
                at += 1
                if tokens[at] == "[":
                    while tokens[at] != "]":
                        at += 1
                    at += 1
                if tokens[at] != "(":
                    raise Unreadable(f"instance of {word} without connections in module {name}")
                at = skip_group(tokens, at)
                instances[word.lstrip("\\")] += 1
                if tokens[at] == ";":
                    break
                if tokens[at] != ",":
                    raise Unreadable(f"unexpected {tokens[at]!r} after an instance of {word}")
                at += 1
            at += 1
        modules[name.lstrip("\\")] = instances
        at += 1
    if not modules:
        raise Unreadable("no module")
    used = {cell for instances in modules.values() for cell in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"expected one top module, found {tops}")

    def flatten(name, stack=()):
        if name in stack:
            raise Unreadable(f"module {name} instantiates itself")
        leaves = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, inner in flatten(cell, stack + (name,)).items():
                    leaves[leaf] += inner * count
            else:
                leaves[cell] += count
        return leaves

    return flatten(tops[0])


def read_def(path):
    counts = collections.Counter()
    inside = False
    found = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = found = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise Unreadable(f"component line {line.strip()!r}")
            counts[words[2]] += 1
    if not found:
        raise Unreadable("no COMPONENTS section")
    return counts


def read_design(path):
    try:
        counts = read_def(path) if path.endswith((".def", ".def.gz")) else read_verilog(path)
    except (Unreadable, IndexError, OSError) as error:
        print(f"cannot read {path}: {error or 'cut short'}", file=sys.stderr)
        sys.exit(2)
    if not counts:
        print(f"{path} holds no instance", file=sys.stderr)
        sys.exit(2)
    return counts


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--macro", action="append", help="macro master pattern (default fakeram*)")
    args = parser.parse_args()
    macros = args.macro or MACROS

    try:
        with open(args.approved) as listing:
            approved = {line.strip() for line in listing if line.strip()}
    except OSError as error:
        print(f"cannot read the approved list: {error}", file=sys.stderr)
        sys.exit(2)
    if not approved:
        print("the approved list is empty", file=sys.stderr)
        sys.exit(2)

    counts = read_design(args.design)
    off_list = collections.Counter()
    checked = 0
    for cell, count in counts.items():
        if matches(cell, macros) or matches(cell, EXEMPT):
            continue
        checked += count
        if cell not in approved:
            off_list[cell] = count

    for cell, count in sorted(off_list.items()):
        print(f"  {cell:32} {count}")
    total = sum(off_list.values())
    print(f"off-list instances: {total} of {checked} ({args.design})")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
