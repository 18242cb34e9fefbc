#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

CELL_MODEL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                    "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = {"fakeram_256x128": "tb/models/fakeram_256x128.sv",
                "fakeram_256x64": "tb/models/fakeram_256x64.sv"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
CHAIN_CLOCKS = ["core_clk"] * 14 + ["vid_clk", "fabric_clk"]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


# CHAIN REPORT
def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = header.match(line)
        if match:
            index, clock, length, scan_in, scan_out = match.groups()
            if int(index) != len(chains) or int(scan_in) != len(chains) or int(scan_out) != len(chains):
                fail(f"{path}:{number}: chain {index} out of order")
            chains.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
        elif line.startswith("  ") and chains and line.strip() and " " not in line.strip():
            chains[-1]["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: line not understood: {line!r}")
    clocks = [chain["clock"] for chain in chains]
    if clocks != CHAIN_CLOCKS:
        fail(f"{path}: chain clocks {clocks}, planned {CHAIN_CLOCKS}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, one flat module expected")
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        name = name.removeprefix("\\")
        instances[name] = (master, dict(PIN.findall(body)))
    return modules[0], instances


def kit_ports():
    ports = {}
    for file_name in CELL_MODEL_FILES:
        path = CELL_MODEL_DIR / file_name
        if not path.is_file():
            fail(f"cell model {path} is missing")
        for name, port_list, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule",
                                                path.read_text(), re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions.get(port.strip())) for port in port_list.split(",")]
    return ports


# BENCH FILES
def cell_models(instances, out, source):
    ports = kit_ports()
    lines = [source, "`timescale 1ns/1ps", ""]
    macros = []
    for master in sorted({master for master, _ in instances.values()}):
        match = FLAVOUR.match(master)
        if master in ports:
            continue
        if master in MACRO_MODELS:
            macros.append(MACRO_MODELS[master])
        elif PHYSICAL_ONLY.match(master):
            lines += [f"module {master};", "endmodule", ""]
        elif match and match.group(1) + "R" in ports:
            # Low and super-low threshold cells share the regular cell's function.
            regular = match.group(1) + "R"
            names = [port for port, _ in ports[regular]]
            lines.append(f"module {master} ({', '.join(names)});")
            for port, direction in ports[regular]:
                if direction is None:
                    fail(f"no direction for port {port} of {regular}")
                lines.append(f"  {direction} {port};")
            connections = ", ".join(f".{port}({port})" for port in names)
            lines += [f"  {regular} model ({connections});", "endmodule", ""]
        else:
            fail(f"no simulation model for cell {master}")
    (out / "scan_cells.v").write_text("\n".join(lines))
    return macros


def ports(netlist, out, source):
    text = Path(netlist).read_text()
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
    if not declarations or len(declarations) != len(re.findall(r"^\s*(input|output|inout)\b", text, re.M)):
        fail(f"{netlist}: port declarations not understood")
    driven = {"core_clk", "vid_clk", "fabric_clk", "core_rst_n", "vid_rst_n", "fabric_rst_n", "scan_en", "scan_in"}
    names = {name for _, _, name in declarations}
    missing = driven - names
    if missing or "scan_out" not in names:
        fail(f"{netlist}: ports {sorted(missing | ({'scan_out'} - names))} missing")
    lines = [source]
    held = []
    for direction, width, name in declarations:
        if direction == "inout":
            fail(f"{netlist}: inout port {name}")
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind} {width + ' ' if width else ''}{name};")
        if direction == "input" and name not in driven:
            held.append(f"  {name} = '0;")
    lines += ["", "task automatic hold_inputs();"] + held + ["endtask", ""]
    (out / "scan_ports.svh").write_text("\n".join(lines))


def plan(chains, instances, top, out, source):
    lengths = [chain["length"] for chain in chains]
    lines = [
        source,
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        "localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};",
        "",
        "wire [MAX_LENGTH:1] state [CHAINS];",
        "string flop_name [CHAINS][MAX_LENGTH + 1];",
        "",
    ]
    names = []
    for chain in chains:
        for position, flop in enumerate(chain["flops"], 1):
            if flop not in instances:
                fail(f"chain {chain['index']} position {position}: {flop} is not in the netlist")
            master, pins = instances[flop]
            if "QN" not in pins or "SI" not in pins:
                fail(f"chain {chain['index']} position {position}: {flop} ({master}) has no QN and SI")
            lines.append(f"assign state[{chain['index']}][{position}] = dut.\\{flop} .QN;")
            names.append(f'  flop_name[{chain["index"]}][{position}] = "{flop}";')
    lines += ["", "initial begin"] + names + ["end", ""]
    (out / "scan_plan.svh").write_text("\n".join(lines))

    listed = {flop for chain in chains for flop in chain["flops"]}
    unlisted = sorted(name for name, (master, _) in instances.items()
                      if master.startswith("SDFH") and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    if top != "midleton_me":
        fail(f"netlist top is {top}, not midleton_me")


def bench(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    top, instances = read_netlist(arguments.netlist)
    source = f"// Written by scripts/scan_shift.py from {arguments.netlist} and {arguments.chains}"
    macros = cell_models(instances, out, source)
    plan(chains, instances, top, out, source)
    ports(arguments.netlist, out, source)
    files = [str(CELL_MODEL_DIR / name) for name in CELL_MODEL_FILES]
    files += [str(Path(path).resolve()) for path in macros]
    files += [str(out.resolve() / "scan_cells.v"), str(Path(arguments.netlist).resolve()),
              f"+incdir+{out.resolve()}", str(Path(arguments.bench).resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: {sum(chain['length'] for chain in chains)} flops in {len(chains)} chains, "
          f"{len(instances)} instances, bench in {out}")


# FAULTS
# A case file holds one edit or expectation a line. Flops are named by chain
# and position in the chain report (2:100 is the hundredth flop of chain 2).
#   swap-si A B       the SI nets of A and B change places
#   cut-si A          the SI pin of A is left open
#   rename A B        A and B change names, so the netlist no longer matches the report
#   clock-of A B      A takes the clock net of B
#   expect REGEX      a line that the failing run must print
def read_case(path):
    edits, expects = [], []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        if word == "expect":
            expects.append(re.compile(rest.strip(), re.M))
        else:
            edits.append(line.split())
    if not edits or not expects:
        fail(f"{path}: a case needs at least one edit and one expect line")
    return edits, expects


def inject(arguments):
    text = Path(arguments.netlist).read_text()
    chains = read_chains(arguments.chains)
    edits, _ = read_case(arguments.case)

    def flop(token):
        match = re.fullmatch(r"(\d+):(\d+)", token)
        if not match or int(match.group(1)) >= len(chains):
            fail(f"{arguments.case}: {token} is no CHAIN:POSITION")
        chain, position = int(match.group(1)), int(match.group(2))
        if not 1 <= position <= chains[chain]["length"]:
            fail(f"{arguments.case}: chain {chain} has no position {position}")
        return chains[chain]["flops"][position - 1]

    def verilog_name(name):
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name

    def locate(name):
        pattern = re.compile(r"^(\s*SDFH\w+\s+)(" + re.escape(verilog_name(name)) + r")(\s*\()(.*?)(\)\s*;)", re.M | re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            fail(f"{arguments.case}: scan flop {name} found {len(matches)} times in {arguments.netlist}")
        return matches[0]

    def net(match, pin):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(4))
        if not found:
            fail(f"{arguments.case}: no {pin} connection in {match.group(0)!r}")
        return found.group(1)

    def connect(match, pin, name):
        return re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({name})", match.group(4))

    def rewrite(text, changes):
        # Later spans first, so that the earlier offsets hold
        for match, name, pins in sorted(changes, key=lambda change: -change[0].start()):
            head, old_name, gap, old_pins, tail = match.groups()
            text = text[:match.start()] + head + (name or old_name) + gap + (pins or old_pins) + tail + text[match.end():]
        return text

    for edit in edits:
        if edit[0] == "swap-si" and len(edit) == 3:
            first, second = locate(flop(edit[1])), locate(flop(edit[2]))
            text = rewrite(text, [(first, None, connect(first, "SI", net(second, "SI"))),
                                  (second, None, connect(second, "SI", net(first, "SI")))])
        elif edit[0] == "cut-si" and len(edit) == 2:
            match = locate(flop(edit[1]))
            text = rewrite(text, [(match, None, connect(match, "SI", ""))])
        elif edit[0] == "clock-of" and len(edit) == 3:
            match, source = locate(flop(edit[1])), locate(flop(edit[2]))
            text = rewrite(text, [(match, None, connect(match, "CLK", net(source, "CLK")))])
        elif edit[0] == "rename" and len(edit) == 3:
            names = flop(edit[1]), flop(edit[2])
            first, second = locate(names[0]), locate(names[1])
            text = rewrite(text, [(first, verilog_name(names[1]), None), (second, verilog_name(names[0]), None)])
        else:
            fail(f"{arguments.case}: edit not understood: {' '.join(edit)}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(f"// Copy of {arguments.netlist} with the edits of {arguments.case}, "
                                   f"written by scripts/scan_shift.py\n" + text)
    print(f"scan_shift: {len(edits)} edits of {arguments.case} applied in {arguments.out}")


# A demonstration passes when the run failed and printed every expected line.
def expect(arguments):
    _, expects = read_case(arguments.case)
    log = Path(arguments.log).read_text() if Path(arguments.log).is_file() else ""
    missing = [pattern.pattern for pattern in expects if not pattern.search(log)]
    case = Path(arguments.case).stem
    if arguments.status == 0:
        fail(f"{case}: the shift run passed on the broken netlist")
    if missing:
        fail(f"{case}: the shift run failed, but printed no line matching {missing[0]!r}")
    print(f"scan_shift: {case}: the shift run failed as expected ({len(expects)} expected lines found)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--netlist", required=True)
    bench_parser.add_argument("--chains", required=True)
    bench_parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    bench_parser.add_argument("--out", required=True)
    inject_parser = commands.add_parser("inject")
    inject_parser.add_argument("--netlist", required=True)
    inject_parser.add_argument("--chains", required=True)
    inject_parser.add_argument("--case", required=True)
    inject_parser.add_argument("--out", required=True)
    expect_parser = commands.add_parser("expect")
    expect_parser.add_argument("--case", required=True)
    expect_parser.add_argument("--log", required=True)
    expect_parser.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    {"bench": bench, "inject": inject, "expect": expect}[arguments.command](arguments)


if __name__ == "__main__":
    main()
