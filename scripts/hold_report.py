#!/usr/bin/env python3
import argparse
import csv
import math
import re
import statistics
import sys
from collections import Counter

COLUMNS = ['chain', 'buffers', 'members', 'sinks', 'endpoint', 'end_class', 'start', 'start_class',
           'start_clock', 'end_clock', 'slack_ps', 'chain_delay_ps', 'hold_delay_ps', 'launch_ps',
           'capture_ps', 'crpr_ps']
MODES = ['flow', 'func', 'shift']
CORNERS = ['fast', 'slow']
END_CLASSES = ['scan_in', 'sram_data', 'sram_address', 'sram_control', 'd_synchronizer', 'd_other',
               'clock_gate_enable', 'scan_enable', 'output_port', 'other']
START_CLASSES = ['input_port', 'same_domain', 'crossing', 'sram_output', 'scan_path']
NEEDS = ['func and shift', 'func only', 'shift only', 'flow view only', 'margin only', 'none']


class ReportError(Exception):
    pass


def read_table(path):
    try:
        with open(path, newline='') as handle:
            reader = csv.reader(handle, delimiter='\t')
            header = next(reader, None)
            if header != COLUMNS:
                raise ReportError(f'{path}: unexpected header {header}')
            rows = {}
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS):
                    raise ReportError(f'{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}')
                row = dict(zip(COLUMNS, fields))
                if not re.fullmatch(r'hold[0-9]+', row['chain']) or not row['buffers'].isdigit():
                    raise ReportError(f'{path}:{number}: cannot read the chain {row["chain"]!r}')
                row['buffers'] = int(row['buffers'])
                row['members'] = row['members'].split(',')
                if len(row['members']) != row['buffers']:
                    raise ReportError(f'{path}:{number}: {row["chain"]} lists {len(row["members"])} members')
                if row['endpoint'] == '-':
                    row['timed'] = False
                else:
                    row['timed'] = True
                    for name in ('slack_ps', 'chain_delay_ps', 'hold_delay_ps', 'capture_ps', 'crpr_ps'):
                        row[name] = float(row[name])
                    row['launch_ps'] = float(row['launch_ps']) if row['launch_ps'] else None
                rows[row['chain']] = row
    except OSError as error:
        raise ReportError(f'cannot read {path}: {error.strerror}')
    except ValueError as error:
        raise ReportError(f'{path}: unparsed number ({error})')
    return rows


def expected_count(args):
    if args.expected is not None:
        return args.expected, 'given on the command line'
    if not args.figures:
        raise ReportError('no expected hold buffer count: give --expected or --figures')
    try:
        text = open(args.figures).read()
    except OSError as error:
        raise ReportError(f'cannot read {args.figures}: {error.strerror}')
    match = re.search(r'^hold_buffers (\d+)$', text, re.M)
    if not match:
        raise ReportError(f'{args.figures} has no hold_buffers line')
    return int(match.group(1)), args.figures


def without(row):
    """Slack of the chain's worst path with every hold buffer on it taken out, in ps, or None if untimed."""
    if not row['timed']:
        return None
    return row['slack_ps'] - row['hold_delay_ps']


def needed(slack, target, chain):
    """The chain's buffers that bring its path up to target, in the chain's share of the path's hold delay."""
    if slack is None or slack >= target:
        return 0
    if chain['per_buffer'] <= 0:
        return chain['buffers']
    return min(chain['buffers'], math.ceil((target - slack) * chain['share'] / chain['per_buffer']))


def median(values):
    return statistics.median(values) if values else None


def fmt(value, digits=1):
    return '-' if value is None else f'{value:.{digits}f}'


def table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    lines = ['  '.join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(line, widths)))
             for line in [head] + rows]
    return '\n'.join(lines[:1] + ['  '.join('-' * width for width in widths)] + lines[1:])


def main():
    parser = argparse.ArgumentParser(description='Classes the hold buffer chains of a layout from the tables '
                                                 'of its timing sessions.')
    parser.add_argument('--dir', required=True, help='folder of the session tables <mode>_<corner>.tsv')
    parser.add_argument('--margin', type=float, required=True, help='the flow\'s hold margin in ps')
    parser.add_argument('--expected', type=int, help='hold buffer count that the flow reports')
    parser.add_argument('--figures', help='the flow\'s final figures file, with its hold_buffers line')
    parser.add_argument('--out', required=True, help='report file')
    parser.add_argument('--chains', required=True, help='merged table of the chains')
    args = parser.parse_args()

    tables = {(mode, corner): read_table(f'{args.dir}/{mode}_{corner}.tsv') for mode in MODES for corner in CORNERS}
    reference = tables[('flow', 'fast')]
    for key, rows in tables.items():
        if set(rows) != set(reference):
            raise ReportError(f'session {key[0]} {key[1]} has other chains than flow fast')

    # BUFFER COUNT
    owners = Counter(member for row in reference.values() for member in row['members'])
    twice = [name for name, count in owners.items() if count > 1]
    if twice:
        raise ReportError(f'{len(twice)} hold buffers are in two chains, such as {twice[0]}')
    count = sum(owners.values())
    expected, source = expected_count(args)
    if count == 0:
        raise ReportError('the layout has no hold buffer')
    if count != expected:
        raise ReportError(f'{count} hold buffers found, but the flow reports {expected} ({source})')

    # CLASSES
    chains = []
    for name, row in sorted(reference.items(), key=lambda item: int(item[0][4:])):
        slow = tables[('flow', 'slow')][name]
        if not row['timed'] or not slow['timed']:
            raise ReportError(f'chain {name} ({row["buffers"]} buffers) has no hold path in the flow view')
        if row['end_class'] not in END_CLASSES or row['start_class'] not in START_CLASSES:
            raise ReportError(f'chain {name}: unknown class {row["end_class"]} / {row["start_class"]}')
        chain = {'name': name, 'buffers': row['buffers'], 'end_class': row['end_class'],
                 'start_class': row['start_class'], 'endpoint': row['endpoint'], 'start': row['start'],
                 'slow_agrees': (slow['endpoint'], slow['start_class']) == (row['endpoint'], row['start_class'])}
        for (mode, corner), rows in tables.items():
            chain[mode, corner] = rows[name]
            chain['without', mode, corner] = without(rows[name])
        signoff = [chain['without', mode, corner] for mode in ('func', 'shift') for corner in CORNERS]
        if any(value is not None and value < 0 for value in signoff[:2]):
            need = 'func and shift' if any(value is not None and value < 0 for value in signoff[2:]) else 'func only'
        elif any(value is not None and value < 0 for value in signoff[2:]):
            need = 'shift only'
        elif any(chain['without', 'flow', corner] < 0 for corner in CORNERS):
            need = 'flow view only'
        elif any(chain['without', 'flow', corner] < args.margin for corner in CORNERS):
            need = 'margin only'
        else:
            need = 'none'
        chain['need'] = need
        chain['per_buffer'] = row['chain_delay_ps'] / row['buffers']
        chain['share'] = row['chain_delay_ps'] / row['hold_delay_ps'] if row['hold_delay_ps'] > 0 else 1.0
        chain['flow_min'] = min(chain['without', 'flow', corner] for corner in CORNERS)
        timed = [value for value in signoff if value is not None]
        chain['signoff_min'] = min(timed) if timed else None
        chains.append(chain)

    lines = [f'hold buffers: {count} in {len(chains)} chains, as the flow reports ({source})',
             f'flow margin: {args.margin:g} ps',
             f'chains whose worst path at the slow corner has another endpoint or start class: '
             f'{sum(not chain["slow_agrees"] for chain in chains)}', '']

    # BY ENDPOINT AND BY START
    def class_rows(key, names):
        rows = []
        for value in names + ['all']:
            members = [chain for chain in chains if value == 'all' or chain[key] == value]
            if not members:
                continue
            fast = [chain['flow', 'fast']['slack_ps'] for chain in members]
            slow = [chain['flow', 'slow']['slack_ps'] for chain in members]
            bare = [chain['without', 'flow', 'fast'] for chain in members]
            rows.append([value, len(members), sum(chain['buffers'] for chain in members),
                         len({chain['endpoint'] for chain in members}),
                         fmt(min(fast)), fmt(median(fast)), fmt(min(slow)), fmt(median(slow)),
                         fmt(min(bare)), fmt(median(bare))])
        return rows

    head = ['class', 'chains', 'buffers', 'endpoints', 'FF worst', 'FF median', 'SS worst', 'SS median',
            'FF bare worst', 'FF bare median']
    lines += ['By endpoint (flow view, slack in ps; bare: every hold buffer on the path taken out)',
              table(head, class_rows('end_class', END_CLASSES)), '']
    lines += ['By start of the worst path through the chain (flow view, fast corner)',
              table(head, class_rows('start_class', START_CLASSES)), '']

    cross = Counter((chain['end_class'], chain['start_class']) for chain in chains)
    buffers = Counter()
    for chain in chains:
        buffers[chain['end_class'], chain['start_class']] += chain['buffers']
    lines += ['Buffers by endpoint and start',
              table(['endpoint'] + START_CLASSES,
                    [[end] + [buffers[end, start] or '-' for start in START_CLASSES]
                     for end in END_CLASSES if any(cross[end, start] for start in START_CLASSES)]), '']

    # BY MODE
    need_rows = []
    for end in END_CLASSES:
        members = [chain for chain in chains if chain['end_class'] == end]
        if members:
            need_rows.append([end] + [sum(chain['buffers'] for chain in members if chain['need'] == need) or '-'
                                      for need in NEEDS])
    need_rows.append(['all'] + [sum(chain['buffers'] for chain in chains if chain['need'] == need) or '-'
                                for need in NEEDS])
    lines += ['Buffers by the mode whose hold check fails without them (bare slack below 0; '
              f'margin only: 0 to {args.margin:g} ps in the flow view)', table(['endpoint'] + NEEDS, need_rows), '']

    untimed = {mode: sum(chain['buffers'] for chain in chains if not chain[mode, 'fast']['timed']) for mode in MODES}
    lines += ['Buffers on chains that a mode does not time for hold: ' +
              ', '.join(f'{mode} {untimed[mode]}' for mode in MODES), '']

    # FIX ESTIMATES
    def need_rows_for(key, names):
        rows = []
        for value in names + ['all']:
            members = [chain for chain in chains if value == 'all' or chain[key] == value]
            if members:
                rows.append([value, sum(chain['buffers'] for chain in members),
                             sum(needed(chain['flow_min'], args.margin, chain)
                                 for chain in members),
                             sum(needed(chain['signoff_min'], 0.0, chain)
                                 for chain in members)])
        return rows

    head = ['class', 'present', f'needed at {args.margin:g} ps (flow view)', 'needed at 0 ps (func and shift)']
    lines += ['Buffers needed on the extracted wires, estimated from the bare slacks, each chain taking its share of its path\'s '
              'hold delay in buffers of its own mean delay', table(head, need_rows_for('end_class', END_CLASSES)), '',
              table(head, need_rows_for('start_class', START_CLASSES)), '']

    scan = [chain for chain in chains if chain['start_class'] == 'scan_path']
    scan_now = sum(needed(chain['flow_min'], args.margin, chain) for chain in scan)

    # Late capture clock against early launch clock, less the reconvergence credit
    def skew(chain, corner='fast'):
        row = chain['flow', corner]
        return 0.0 if row['launch_ps'] is None else row['capture_ps'] + row['crpr_ps'] - row['launch_ps']

    scan_level = sum(needed(chain['flow_min'] + max(0.0, skew(chain)), args.margin, chain) for chain in scan)
    sram = [chain for chain in chains if chain['end_class'].startswith('sram_')]
    late = [skew(chain) for chain in scan]
    lines += [f'Scan hops: {sum(chain["buffers"] for chain in scan)} buffers, {scan_now} needed at '
              f'{args.margin:g} ps, {scan_level} with no capture clock later than its launch clock; '
              f'capture minus launch less the reconvergence credit at FF: median {fmt(median(late))} ps, over 10 ps on '
              f'{sum(value > 10 for value in late)} of {len(late)} hops', '']
    for corner in CORNERS:
        skews = [skew(chain, corner) for chain in sram]
        if skews:
            lines += [f'SRAM inputs at the {corner} corner: capture minus launch less the reconvergence credit, worst {fmt(max(skews))} ps, '
                      f'median {fmt(median(skews))} ps, least {fmt(min(skews))} ps']
    lines += ['']

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(args.chains, 'w', newline='') as handle:
        writer = csv.writer(handle, delimiter='\t', lineterminator='\n')
        writer.writerow(['chain', 'buffers', 'end_class', 'start_class', 'need', 'endpoint', 'start'] +
                        [f'{mode}_{corner}_slack_ps' for mode in MODES for corner in CORNERS] +
                        [f'{mode}_{corner}_bare_ps' for mode in MODES for corner in CORNERS] + ['skew_fast_ps'])
        for chain in chains:
            writer.writerow([chain['name'], chain['buffers'], chain['end_class'], chain['start_class'], chain['need'],
                             chain['endpoint'], chain['start']] +
                            [fmt(chain[mode, corner]['slack_ps'] if chain[mode, corner]['timed'] else None, 2)
                             for mode in MODES for corner in CORNERS] +
                            [fmt(chain['without', mode, corner], 2) for mode in MODES for corner in CORNERS] +
                            [fmt(skew(chain), 2)])
    print('\n'.join(lines))


if __name__ == '__main__':
    try:
        main()
    except ReportError as error:
        print(f'hold report: FAIL {error}', file=sys.stderr)
        sys.exit(1)
