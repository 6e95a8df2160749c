#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import statistics
import sys
from collections import defaultdict
from pathlib import Path

POWER_CLASSES = ['clock tree buffers and inverters', 'clock gates', 'registers, clock pins']


class SplitError(Exception):
    pass


def read_tree(path):
    if not path.is_file():
        raise SplitError(f'{path} is missing')
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows:
        raise SplitError(f'{path} holds no clock tree')
    cells = {}
    for row in rows:
        row['level'] = int(row['level'])
        row['fanout'] = int(row['fanout'])
        row['arrival_ps'] = float(row['arrival_ps'])
        row['x_um'] = float(row['x_um'])
        row['y_um'] = float(row['y_um'])
        cells[row['name'] if row['kind'] in ('buffer', 'gate') else row['name'] + '/sink'] = row
    return rows, cells


def path_of(row, cells):
    path = []
    while row['driver'] != 'clk':
        driver = cells.get(row['driver'])
        if driver is None:
            raise SplitError(f"{row['name']}: driver {row['driver']} is not in the tree")
        path.append(driver)
        row = driver
    return list(reversed(path))


def stats(values):
    return min(values), statistics.mean(values), max(values)


def tree_figures(level, corner, rows, cells, lines):
    registers = [row for row in rows if row['kind'] == 'register']
    if not registers:
        raise SplitError(f'{level} at {corner}: no register on the clock tree')
    buffers = [row for row in rows if row['kind'] == 'buffer']
    gates = [row for row in rows if row['kind'] == 'gate']
    low, mean, high = stats([row['arrival_ps'] for row in registers])
    levels = [row['level'] for row in registers]
    lines.append(f'{level} at {corner}: {len(registers)} registers, {len(buffers)} buffers and inverters, '
                 f'{len(gates)} clock gates')
    lines.append(f'  register arrival: min {low:.1f}, mean {mean:.1f}, max {high:.1f}, skew {high - low:.1f} ps; '
                 f'levels {min(levels)} to {max(levels)}')

    # a buffer whose only load is another cell of the tree adds delay without a branch
    chains = [row for row in buffers if row['fanout'] == 1 and any(
        other['driver'] == row['name'] and other['kind'] in ('buffer', 'gate') for other in rows)]
    chain_delay = sum(row['arrival_ps'] - (cells[row['driver']]['arrival_ps'] if row['driver'] != 'clk' else 0.0)
                      for row in chains)
    lines.append(f'  buffers with one load in the tree: {len(chains)}, {chain_delay:.1f} ps in all')

    # the way to a typical register, stage by stage
    median = sorted(registers, key=lambda row: row['arrival_ps'])[len(registers) // 2]
    lines.append(f"  way to the median register {median['name']} ({median['arrival_ps']:.1f} ps):")
    previous = 0.0
    for stage in path_of(median, cells):
        lines.append(f"    {stage['level']:>2}  {stage['name']:<40} {stage['cell']:<24} fanout {stage['fanout']:>3}  "
                     f"{stage['arrival_ps']:7.1f} ps  +{stage['arrival_ps'] - previous:5.1f}")
        previous = stage['arrival_ps']
    lines.append(f"        register clock pin{'':<46} {median['arrival_ps']:7.1f} ps  +{median['arrival_ps'] - previous:5.1f}")

    by_level = defaultdict(list)
    for row in registers:
        by_level[row['level']].append(row['arrival_ps'])
    lines.append('  registers by level: ' + ', '.join(
        f'{len(values)} at {depth} ({statistics.mean(values):.0f} ps)' for depth, values in sorted(by_level.items())))
    return {'registers': len(registers), 'mean': mean, 'min': low, 'max': high, 'buffers': len(buffers),
            'gates': len(gates), 'chain_cells': len(chains), 'chain_ps': chain_delay,
            'levels': (min(levels), max(levels))}


def gate_groups(rows, cells):
    groups = defaultdict(list)
    for row in rows:
        if row['kind'] != 'register':
            continue
        gate = next((stage for stage in reversed(path_of(row, cells)) if stage['kind'] == 'gate'), None)
        groups[gate['name'] if gate else ''].append(row)
    return groups


def top_figures(corner, rows, cells, lane_mean, shared, lines, top):
    lines.append('  lane clock pins, the way from clk:')
    lanes = []
    for row in sorted((row for row in rows if row['kind'] == 'macro' and row['cell'] == 'asq_lane'),
                      key=lambda row: row['name']):
        stages = path_of(row, cells)
        previous = 0.0
        parts = []
        for stage in stages:
            parts.append(f"{stage['name']} +{stage['arrival_ps'] - previous:.1f}")
            previous = stage['arrival_ps']
        registers = row['arrival_ps'] + lane_mean
        lanes.append(registers)
        lines.append(f"    {row['name']}: pin {row['arrival_ps']:.1f} ps over {len(stages)} cells, "
                     f"lane registers {registers:.1f} ps ({registers - top['mean']:+.1f} from the top's mean)")
        lines.append('      ' + ', '.join(parts))
    if len(lanes) != 4:
        raise SplitError(f'{len(lanes)} lane clock pins on the tree at {corner}, expected 4')

    delay = sorted((row for row in rows if row['name'].startswith('top_tree_delay')), key=lambda row: row['level'])
    if delay:
        start = cells[delay[0]['driver']]['arrival_ps']
        lines.append(f"  delay ahead of the top's register tree: {len(delay)} cells from {start:.1f} to "
                     f"{delay[-1]['arrival_ps']:.1f} ps, {delay[-1]['arrival_ps'] - start:.1f} ps, on one branch")
    else:
        lines.append("  delay ahead of the top's register tree: none")

    groups = gate_groups(rows, cells)
    lines.append('  clock gates of the producer path:')
    found = [name for name in groups if name and any(fnmatch.fnmatchcase(name, pattern) for pattern in shared)]
    if len(found) < 2:
        raise SplitError(f'{len(found)} of the shared clock gates {shared} drive registers at {corner}')
    drivers = sorted({cells[name]['driver'] for name in found})
    for driver in drivers:
        lines.append(f"    fed from {driver}: {cells[driver]['arrival_ps']:.1f} ps, {cells[driver]['cell']}")
    means = []
    for name in sorted(found):
        members = groups[name]
        low, mean, high = stats([row['arrival_ps'] for row in members])
        means.append(mean)
        xs = [row['x_um'] for row in members]
        ys = [row['y_um'] for row in members]
        lines.append(f"    {name}: gate {cells[name]['arrival_ps']:.1f} ps, {len(members)} registers at "
                     f"{low:.1f} / {mean:.1f} / {high:.1f} ps, over {max(xs) - min(xs):.0f} by {max(ys) - min(ys):.0f} um")
    lines.append(f'    spread of the group means: {max(means) - min(means):.1f} ps')

    lines.append('  latest gated groups by their last register:')
    ranked = sorted(((max(row['arrival_ps'] for row in members), name, members) for name, members in groups.items()),
                    reverse=True)
    for high, name, members in ranked[:8]:
        mean = statistics.mean(row['arrival_ps'] for row in members)
        lines.append(f"    {name or '(ungated)'}: {len(members)} registers, mean {mean:.1f}, max {high:.1f} ps")
    late = [row for row in rows if row['kind'] == 'register' and row['arrival_ps'] > top['mean'] + 33]
    lines.append(f"  registers more than 33 ps after the mean: {len(late)}")
    return statistics.mean(lanes)


def power_lines(folder, level, lines):
    path = folder / level / 'classes.csv'
    if not path.is_file():
        raise SplitError(f'{path} is missing, so the clock power is not split')
    with open(path, newline='') as handle:
        rows = {row['class']: row for row in csv.DictReader(handle)}
    for name in POWER_CLASSES:
        if name not in rows:
            raise SplitError(f'{path} has no class {name}')
        lines.append(f"  {name}: {rows[name]['count']} cells, {float(rows[name]['total_mw']):.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', type=Path, required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--shared-gates', nargs='+', required=True)
    parser.add_argument('--power', type=Path, required=True)
    parser.add_argument('--summary', type=Path, required=True)
    args = parser.parse_args()

    lines = []
    try:
        for corner in args.corners:
            rows, cells = read_tree(args.folder / f'asq_lane_at_{corner}.tsv')
            lane = tree_figures('asq_lane', corner, rows, cells, lines)
            rows, cells = read_tree(args.folder / f'asq_top_at_{corner}.tsv')
            top = tree_figures('asq_top', corner, rows, cells, lines)
            lanes = top_figures(corner, rows, cells, lane['mean'], args.shared_gates, lines, top)
            lines.append(f"  insertion split at {corner}: clk to the lane pins and the lane's own tree "
                         f"{lanes - lane['mean']:.1f} + {lane['mean']:.1f} ps; the top's registers {top['mean']:.1f} ps")
            lines.append('')
        lines.append('clock power of the workload at TT, from the power breakdown')
        for level in ('asq_top', 'asq_lane'):
            lines.append(level)
            power_lines(args.power, level, lines)
    except SplitError as error:
        print('\n'.join(lines))
        print(f'FAIL {error}')
        return 1
    text = '\n'.join(lines) + '\n'
    args.summary.write_text(text)
    print(text, end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
