#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

TOP_PORTS = [('prod_', 'producer'), ('cons_', 'consumer'), ('axi_', 'AXI'), ('nbr_', 'neighbor bus'),
             ('ring_', 'ring'), ('scan_', 'scan'), ('rst_n', 'resets and isolation'),
             ('lane_rst_n', 'resets and isolation'), ('lane_iso_en', 'resets and isolation'),
             ('test_mode', 'resets and isolation')]
LANE_PORTS = [('wr_', 'write side'), ('rd_', 'read side'), ('xfer_', 'spill and fill'), ('sp_', 'spill and fill'),
              ('fl_', 'spill and fill'), ('scan_', 'scan'), ('rst', 'reset')]
REGISTER = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC)')
LARGE_CLASS = 20


class CensusError(Exception):
    pass


def read_tsv(path):
    if not path.is_file():
        raise CensusError(f'{path} is missing')
    with open(path, newline='') as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


def port_group(level, name):
    base = name.split('[')[0]
    for prefix, group in (TOP_PORTS if level == 'asq_top' else LANE_PORTS):
        if base == prefix or prefix.endswith('_') and base.startswith(prefix):
            return group
    raise CensusError(f'port {name} belongs to no interface')


def path_class(level, row):
    if row['start_cell'] == 'PORT':
        return port_group(level, row['start']) + ' inputs'
    if row['end_cell'] == 'PORT':
        return port_group(level, row['end']) + ' outputs'
    if row['end_cell'] == 'asq_lane':
        return 'top to lane'
    if row['start_cell'] == 'asq_lane':
        return 'lane to top'
    if row['start_cell'].startswith('fakeram') or row['end_cell'].startswith('fakeram'):
        return 'SRAM pins'
    if row['end_cell'].startswith('ICG'):
        return 'clock gate enables'
    if row['end_pin'] == 'SI':
        return 'scan shift'
    if REGISTER.match(row['start_cell']) and REGISTER.match(row['end_cell']):
        return 'register to register'
    raise CensusError(f"no class for the path from {row['start']} ({row['start_cell']}) "
                      f"to {row['end']} ({row['end_cell']})")


def ps(value):
    return f'{value:.1f}'


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ['  '.join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(line, widths))) for line in [headers] + rows]
    lines.insert(1, '  '.join('-' * width for width in widths))
    return '\n'.join(lines)


def write_csv(path, headers, rows):
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(headers)
        writer.writerows(rows)


# hold cells by the class of their worst path
def hold_cells(level, folder):
    cells = read_tsv(folder / 'hold_cells.tsv')
    classes = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for cell in cells:
        if cell['found_by'] == 'none':
            name = 'on no timed path'
            delay = 0.0
        else:
            name = path_class(level, cell)
            delay = float(cell['delay_ps'])
        entry = classes[name]
        entry[0] += 1
        entry[1] += delay
        entry[2][cell['master']] += 1
    return cells, classes


# report of one path: launch, capture and the parts of the check
def parse_path(text, early, late):
    lines = text.splitlines()
    start = re.search(r'^Startpoint: (\S+)', text, re.M).group(1)
    steps = []
    for line in lines:
        match = re.match(r'^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v] )?(.*)$', line)
        if match:
            steps.append((float(match.group(1)), float(match.group(2)), match.group(3).strip()))
        elif 'data arrival time' in line:
            steps.append((None, None, 'data arrival time'))
    split = next(index for index, step in enumerate(steps) if step[2] == 'data arrival time')
    arrival, required = steps[:split], steps[split + 1:]
    path = {}
    if any(step[2] == 'input external delay' for step in arrival):
        at = next(index for index, step in enumerate(arrival) if step[2] == 'input external delay')
        path['launch'] = arrival[at - 1][1]
        path['launch_kind'] = 'reference pin'
        path['clock_to_output'] = arrival[at][0]
        path['data'] = arrival[-1][1] - arrival[at][1]
    else:
        at = next(index for index, step in enumerate(arrival) if step[2].startswith(start + '/'))
        path['launch'] = arrival[at][1]
        path['launch_kind'] = 'register'
        path['clock_to_output'] = arrival[at + 1][0]
        path['data'] = arrival[-1][1] - arrival[at + 1][1]
    path['arrival'] = arrival[-1][1]
    ends = ('clock uncertainty', 'clock reconvergence pessimism', 'library hold time', 'output external delay')
    at = next(index for index, step in enumerate(required) if step[2] in ends)
    path['capture'] = required[at - 1][1]
    path['capture_kind'] = 'reference pin' if any(step[2] == 'output external delay' for step in required) else 'register'
    named = {step[2]: step[0] for step in required[at:]}
    path['uncertainty'] = named.get('clock uncertainty', 0.0)
    path['common_path'] = -named.get('clock reconvergence pessimism', 0.0)
    path['hold_time'] = named.get('library hold time', 0.0) + named.get('output external delay', 0.0)
    path['required'] = next(step[1] for step in required if step[2] == 'data required time') \
        if any(step[2] == 'data required time' for step in required) else None
    path['launch_derate'] = path['launch'] * (1 - 1 / early)
    path['capture_derate'] = path['capture'] * (1 - 1 / late)
    path['slack'] = float(re.search(r'^\s+(-?[\d.]+)\s+slack', text, re.M).group(1))
    check = path['arrival'] - (path['capture'] + path['uncertainty'] - path['common_path'] + path['hold_time'])
    if abs(check - path['slack']) > 0.05:
        raise CensusError(f'the parts of the path to {start} add up to {check:.2f} ps, not its slack {path["slack"]}')
    return path


def read_paths(path):
    if not path.is_file():
        raise CensusError(f'{path} is missing')
    found = {}
    for chunk in path.read_text().split('\nendpoint ')[0:]:
        chunk = chunk.removeprefix('endpoint ')
        name, _, text = chunk.partition('\n')
        if text.strip():
            found[name] = text
    return found


def need_before_repair(level, folder, early, late):
    endpoints = read_tsv(folder / 'endpoints.tsv')
    reports = read_paths(folder / 'paths.rpt')
    classes = defaultdict(list)
    for row in endpoints:
        if row['slack_ps'] in ('INF', '-INF'):
            continue
        row['class'] = path_class(level, row)
        row['before_ps'] = float(row['slack_ps']) - float(row['hold_delay_ps'])
        classes[row['class']].append(row)
    summary = []
    picks = []
    for name, rows in sorted(classes.items(), key=lambda item: -sum(int(row['hold_cells']) > 0 for row in item[1])):
        repaired = sorted((row for row in rows if int(row['hold_cells'])), key=lambda row: row['before_ps'])
        needing = [-row['before_ps'] for row in repaired if row['before_ps'] < 0]
        summary.append([name, len(rows), len(repaired), len(needing),
                        ps(statistics.median(needing)) if needing else '-', ps(max(needing)) if needing else '-'])
        if len(repaired) >= LARGE_CLASS:
            for kind, row in (('worst', repaired[0]), ('median', repaired[len(repaired) // 2])):
                if row['end'] not in reports:
                    raise CensusError(f"no report of the path to {row['end']}")
                path = parse_path(reports[row['end']], early, late)
                path['hold_cells'] = float(row['hold_delay_ps'])
                picks.append((name, kind, row, path))
    return summary, picks


def clock_figures(level, folder, corners):
    rows = []
    gates = []
    macros = []
    for corner in corners:
        sinks = read_tsv(folder / f'clock_{corner}.tsv')
        ports = {row[1] for row in (line.split('\t') for line in (folder / f'port_registers_{corner}.tsv').read_text().splitlines())}
        references = [line.split('\t') for line in (folder / f'references_{corner}.tsv').read_text().splitlines()]
        for clock in sorted({row['clock'] for row in sinks}):
            mine = [row for row in sinks if row['clock'] == clock]
            registers = [row for row in mine if row['kind'] == 'register']
            if not registers:
                raise CensusError(f'{clock} reaches no register at {corner}')
            # names of the layout database keep their escapes
            latency = {row['name'].replace('\\', '').rsplit('/', 1)[0]: (float(row['early_ps']) + float(row['late_ps'])) / 2 for row in registers}
            levels = [int(row['level']) for row in registers]
            mean = statistics.mean(latency.values())
            offsets = [latency[name] - mean for name in ports if name in latency]
            buffers = [row for row in mine if row['kind'] == 'buffer']
            rows.append([clock, corner, len(registers), f'{min(levels)} - {max(levels)}', len(buffers),
                         ps(min(latency.values())), ps(mean), ps(max(latency.values())),
                         ps(max(latency.values()) - min(latency.values())), len(offsets),
                         f'{ps(min(offsets))} to {ps(max(offsets))}' if offsets else '-'])
            levels_of_gates = defaultdict(int)
            for row in mine:
                if row['kind'] == 'gate':
                    levels_of_gates[int(row['level'])] += 1
            if levels_of_gates:
                gates.append([clock, corner, sum(levels_of_gates.values()),
                              ', '.join(f'{count} at {depth}' for depth, count in sorted(levels_of_gates.items()))])
            for row in mine:
                if row['kind'] == 'macro':
                    middle = (float(row['early_ps']) + float(row['late_ps'])) / 2
                    macros.append([row['name'], row['cell'], corner, row['level'], ps(float(row['early_ps'])),
                                   ps(float(row['late_ps'])), ps(middle - mean)])
            for pin, early, late in references:
                name = pin.rsplit('/', 1)[0]
                if name in latency:
                    rows[-1].append(ps(latency[name] - mean))
            if len(rows[-1]) == 11:
                rows[-1].append('-')
        if not any(row['kind'] == 'register' for row in sinks):
            raise CensusError(f'no register sinks in clock_{corner}.tsv')
    return rows, gates, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--folder', type=Path, required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--early-derate', type=float, required=True)
    parser.add_argument('--late-derate', type=float, required=True)
    args = parser.parse_args()
    folder = args.folder
    out = []

    cells, classes = hold_cells(args.level, folder)
    rows = sorted(([name, count, ps(delay), ps(delay / count) if count else '-',
                    ', '.join(f'{masters[master]} {master.replace("_ASAP7_75t", "")}' for master in sorted(masters, key=lambda m: -masters[m]))]
                   for name, (count, delay, masters) in classes.items()), key=lambda row: -row[1])
    total = sum(row[1] for row in rows)
    rows.append(['all', total, ps(sum(float(row[2]) for row in rows)), '-', ''])
    write_csv(folder / 'hold_cells_by_class.csv', ['class', 'cells', 'delay_ps', 'mean_ps', 'cells_by_kind'], rows)
    out.append(f'{args.level}: hold cells by the class of their worst hold path, func mode at FF\n')
    out.append(table(['class', 'cells', 'delay ps', 'mean ps', 'cells by kind'], rows))
    unpassed = [cell['cell'] for cell in cells if cell['found_by'] == 'none']
    if unpassed:
        out.append(f'\n{len(unpassed)} hold cells lie on no func-mode path: ' + ' '.join(unpassed[:20]))
    else:
        out.append('\nEvery hold cell lies on a timed func-mode path, so none serves a path timed only in shift.')

    summary, picks = need_before_repair(args.level, folder, args.early_derate, args.late_derate)
    write_csv(folder / 'need_by_class.csv', ['class', 'endpoints', 'with_hold_cells', 'needing', 'median_need_ps', 'worst_need_ps'], summary)
    out.append(f'\n\n{args.level}: hold needed before repair, worst path of each endpoint with its hold cells taken out, FF\n')
    out.append(table(['class', 'endpoints', 'with hold cells', 'needing hold', 'median need ps', 'worst need ps'], summary))

    headers = ['class', 'path', 'endpoint', 'launch', 'launch derate', 'capture', 'capture derate', 'common path',
               'uncertainty', 'hold time', 'clock to output', 'data', 'hold cells', 'slack', 'before repair']
    rows = []
    for name, kind, row, path in picks:
        rows.append([name, kind, row['end'], ps(path['launch']), ps(path['launch_derate']), ps(path['capture']),
                     ps(path['capture_derate']), ps(path['common_path']), ps(path['uncertainty']), ps(path['hold_time']),
                     ps(path['clock_to_output']), ps(path['data']), ps(path['hold_cells']), ps(path['slack']),
                     ps(path['slack'] - path['hold_cells'])])
    write_csv(folder / 'paths.csv', headers, rows)
    out.append(f'\n\n{args.level}: parts of the hold check, worst and median path of each class with {LARGE_CLASS} or more '
               'repaired endpoints, FF, ps\n')
    out.append(table(headers[:2] + headers[3:], [row[:2] + row[3:] for row in rows]))
    out.append('\n' + '\n'.join(f'{row[0]}, {row[1]}: {row[2]}' for row in rows))

    clocks, gates, macros = clock_figures(args.level, folder, args.corners)
    headers = ['clock', 'corner', 'registers', 'levels', 'buffers', 'min ps', 'mean ps', 'max ps', 'skew ps',
               'port registers', 'port offset ps', 'reference offset ps']
    write_csv(folder / 'clock_tree.csv', headers, clocks)
    out.append(f'\n\n{args.level}: clock trees, register insertion midway between early and late\n')
    out.append(table(headers, clocks))
    if gates:
        out.append('\n' + table(['clock', 'corner', 'gates', 'gates by level'], gates))
    if macros:
        out.append('\n' + table(['macro clock pin', 'cell', 'corner', 'level', 'early ps', 'late ps', 'from mean ps'], macros))

    text = '\n'.join(out) + '\n'
    (folder / 'summary.txt').write_text(text)
    print(text)


if __name__ == '__main__':
    try:
        main()
    except CensusError as error:
        print(f'FAIL: {error}', file=sys.stderr)
        sys.exit(1)
