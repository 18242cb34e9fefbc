#!/usr/bin/env python3
"""List the pins whose logic differs between two syntheses, from eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

REGISTER_SUFFIX = re.compile(r'(\\\S+\$_\w+_)\s')
ENABLE_PINS = {'ICG': 'ENA'}
DATA_PINS = {'DFF': 'D', 'SDF': 'D', 'DHL': 'D', 'DLL': 'D'}


def plain_register(name):
    return name[:name.index('$_')]


def cell_types(netlist):
    text = open(netlist).read()
    types = {}
    for cell, name in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', text, re.M):
        types[name.lstrip('\\')] = cell
    return types


def pin_of(cell, kind):
    for prefix, pin in ENABLE_PINS.items():
        if cell.startswith(prefix) and kind in ('data', 'input'):
            return pin
    for prefix, pin in DATA_PINS.items():
        if cell.startswith(prefix) and kind in ('data', 'input', 'd'):
            return pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('golden')
    parser.add_argument('candidate')
    parser.add_argument('folder', help='the job folder, made afresh')
    parser.add_argument('out', help='points: lines of "instance pin"')
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--threads', default='4')
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, 'in'))
    # Synthesis names a register after its cell type too ($_SDFF_PP0_ with a
    # reset, $_DFF_P_ without), so a register that loses its reset would find
    # no partner. Both copies drop that suffix.
    renamed = {}
    for source, copy in ((args.golden, 'golden.v'), (args.candidate, 'candidate.v')):
        text = open(source).read()
        if source == args.candidate:
            for name in REGISTER_SUFFIX.findall(text):
                renamed[plain_register(name)] = name
        with open(os.path.join(folder, 'in', copy), 'w') as out:
            out.write(REGISTER_SUFFIX.sub(lambda match: plain_register(match.group(1)) + ' ', text))
    libs = ', '.join(f"'{lib}'" for lib in args.libs)
    clocks = ', '.join(f"'{clock}'" for clock in args.clocks)
    with open(os.path.join(folder, 'job.yaml'), 'w') as job:
        job.write(f"""input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: midleton_me
verilog_design2_top: midleton_me
liberty_files: [{libs}]
registers: paired
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
budget_wall_s: 1800
threads: {args.threads}
max_reported_differences: 1000
search: points
report_json: 'report.json'
log_file: 'eqcheck.log'
""")
    run = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=folder,
                         stdout=open(os.path.join(folder, 'run.log'), 'w'), stderr=subprocess.STDOUT)
    # One sweep under the pairs that names give lists the points left, and
    # ends with exit 2. A full search also ends its diagnosis early at times
    # and leaves thousands of points undecided, so it is not used.
    report_path = os.path.join(folder, 'report.json')
    if run.returncode == 0:
        sys.exit('eco-points: the two syntheses are equivalent, so there is nothing to patch')
    if run.returncode != 2 or not os.path.exists(report_path):
        sys.exit(f'eco-points: eqcheck ended with {run.returncode}, see {folder}/run.log')
    report = json.load(open(report_path))
    reasons = [reason for reason in report.get('reasons') or [] if reason.get('code') == 'points-left']
    if len(reasons) != 1:
        sys.exit(f'eco-points: no list of the points left, see {folder}/run.log')
    reason = reasons[0]
    objects = reason.get('objects') or []
    settled = re.search(r'(\d+) compare points seem to differ and 0 are not decided', reason.get('detail', ''))
    if not objects or len(objects) != reason.get('objects_count') or not settled \
            or int(settled.group(1)) != len(objects) or any(not item.startswith('differs ') for item in objects):
        sys.exit(f'eco-points: the sweep left points open or named none, see {folder}/run.log')

    types = cell_types(args.candidate)
    points = set()
    for item in objects:
        instance, _, kind = item[len('differs '):].rpartition(':')
        instance = renamed.get('\\' + instance, '\\' + instance).lstrip('\\')
        cell = types.get(instance)
        pin = pin_of(cell or '', kind)
        if pin is None:
            sys.exit(f'eco-points: cannot map {item} ({cell}) to a pin')
        points.add((instance, pin))
    with open(args.out, 'w') as out:
        out.write(f'# {len(objects)} compare points differ and none is undecided (eqcheck, registers paired, one sweep)\n')
        for instance, pin in sorted(points):
            out.write(f'{instance} {pin}\n')
    print(open(args.out).read(), end='')


if __name__ == '__main__':
    main()
