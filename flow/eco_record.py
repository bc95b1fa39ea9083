import argparse
import csv
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import components, defined_vias, element_layers, net_use, statements, wiring  # noqa: E402

ROUTER_LINES = re.compile(r'GRT-0014|GRT-0018|DRT-0199|Total wire length =|'
                          r'Total number of vias|ANT-\d+|^eco:')


def sink_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


def worst(rows, column):
    values = [float(row[column]) for row in rows if row[column] != 'none']
    return min(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--def', dest='revised', required=True)
    parser.add_argument('--period', required=True)
    args = parser.parse_args()
    folder = args.folder
    record = json.load(open(os.path.join(folder, 'mapping.json')))
    lines = [line.rstrip('\n') for line in open(os.path.join(folder, 'mapping.log'))]
    failures = []

    # CELLS
    before = components(args.base_def)
    after = components(args.revised)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    census = f'eco: cells {len(after)} after, {len(before)} before, {len(added)} added, {len(removed)} removed, ' \
             f'{len(changed)} moved or resized'
    if added or removed or changed:
        failures.append(census + f' ({(added + removed + changed)[:5]})')

    # REROUTED NETS
    base_nets = statements(args.base_def, 'NETS')
    revised_nets = statements(args.revised, 'NETS')
    base_vias = defined_vias(args.base_def)
    revised_vias = defined_vias(args.revised)
    rerouted = []
    shapes = Counter()
    for name in sorted(set(base_nets) | set(revised_nets)):
        old = wiring(base_nets[name], base_vias) if name in base_nets else set()
        new = wiring(revised_nets[name], revised_vias) if name in revised_nets else set()
        if old == new:
            continue
        rerouted.append(name)
        for element in old ^ new:
            for layer in element_layers(element):
                shapes[layer] += 1
    touched = set(record['touched_nets']) | {item['clock_net'] for item in record['registers']}
    neighbours = [name for name in rerouted if name not in touched]
    clock_neighbours = [name for name in neighbours if net_use(base_nets.get(name, '')) == 'CLOCK']
    with open(os.path.join(folder, 'rerouted_nets.txt'), 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in rerouted))
        handle.write(''.join(f'# {layer} {count} shapes changed\n' for layer, count in sorted(shapes.items())))
    layers = ', '.join(f'{layer} {count}' for layer, count in sorted(shapes.items()))
    summary = [census,
               f'eco: {len(rerouted)} nets rerouted, {len(neighbours)} of them neighbours that the patch does not '
               f'touch, {len(clock_neighbours)} clock nets among those',
               f'eco: changed shapes by layer: {layers}']
    if clock_neighbours:
        failures.append(f'eco: clock nets moved beside the patch: {clock_neighbours}')
    astray = [layer for layer in shapes if not re.match(r'(Metal[1-5]|Via[1-4])$', layer)]
    if astray:
        failures.append(f'eco: shapes changed on {astray}')

    # STAGE LOGS
    for stage in ('patched', 'route', 'final', 'timing'):
        path = os.path.join(folder, f'{stage}.log')
        if not os.path.exists(path):
            failures.append(f'eco: no {stage}.log')
            continue
        lines += [line.rstrip('\n') for line in open(path) if ROUTER_LINES.search(line)]
    final_log = open(os.path.join(folder, 'final.log')).read()
    drc = re.search(r'eco: (\d+) violations in the patched layout', final_log)
    antennas = re.search(r'Found (\d+) net violations', final_log)
    if not drc or not antennas:
        failures.append('eco: no DRC or antenna count in final.log')
    else:
        if int(drc.group(1)) or int(antennas.group(1)):
            failures.append(f'eco: {drc.group(1)} DRC violations, {antennas.group(1)} antenna violations')
        summary.append(f'eco: DRC {drc.group(1)} violations, antennas {antennas.group(1)} nets')

    # TIMING
    ports = [line for line in lines if re.match(r'eco: .*setup from \S+ at', line)]
    base_sinks = sink_table(os.path.join(folder, 'clock_sinks_base.tsv'))
    patched_sinks = sink_table(os.path.join(folder, 'clock_sinks_patched.tsv'))
    if not ports or not base_sinks or not patched_sinks:
        failures.append('eco: port or clock-sink timing missing')
    for net in sorted({row['net'] for row in patched_sinks}):
        old_rows = [row for row in base_sinks if row['net'] == net]
        kept_pins = {row['pin'] for row in old_rows}
        kept_rows = [row for row in patched_sinks if row['net'] == net and row['pin'] in kept_pins]
        new_rows = [row for row in patched_sinks if row['net'] == net and row['pin'] not in kept_pins]
        figures = []
        for column in ('setup_slow', 'hold_fast', 'hold_slow', 'setup_fast'):
            figures.append(f'{column} {worst(old_rows, column)} -> {worst(kept_rows, column)}')
        summary.append(f'eco: clock sinks of {net} at {args.period} ns, worst of the {len(kept_pins)} base pins '
                       + ', '.join(figures))
        figures = [f'{column} {worst(new_rows, column)}' for column in ('setup_slow', 'hold_fast', 'hold_slow',
                                                                         'setup_fast')]
        summary.append(f'eco: clock sinks of {net}, the new flop\'s {len(new_rows)} pins ' + ', '.join(figures))
        for row in new_rows:
            hold = [row[column] for column in ('hold_fast', 'hold_slow') if row[column] != 'none']
            if any(float(value) < 0 for value in hold):
                failures.append(f'eco: hold fails at {row["pin"]}')
    for chain, members in record['chains'].items():
        summary.append(f'eco: scan chain {chain} on {members["clock"]}, {members["flops"]} flops')

    # RECORD
    record.update({
        'period_ns': float(args.period),
        'cells': {'after': len(after), 'added': len(added), 'removed': len(removed), 'moved_or_resized': len(changed)},
        'rerouted_nets': rerouted, 'neighbours': neighbours, 'clock_neighbours': clock_neighbours,
        'changed_shapes': dict(sorted(shapes.items())),
        'drc_violations': int(drc.group(1)) if drc else None,
        'antenna_violations': int(antennas.group(1)) if antennas else None,
        'port_timing': ports,
        'clock_sinks': {'base': base_sinks, 'patched': patched_sinks},
        'failures': failures,
    })
    json.dump(record, open(os.path.join(folder, 'patch.json'), 'w'), indent=1)
    with open(os.path.join(folder, 'patch.log'), 'w') as handle:
        handle.write('\n'.join(lines + summary + failures) + '\n')
    for line in summary + failures:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
