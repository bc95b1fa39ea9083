import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import components, statements, unescape  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--route-nets', required=True)
    parser.add_argument('--freed-nets', required=True, help='neighbours that the scratch session freed and routed')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    route_nets = [line.strip() for path in (args.route_nets, args.freed_nets) for line in open(path) if line.strip()]
    text = open(args.edits).read()
    branches = re.search(r'set eco_clock_branches \{(.*?)\n\}', text, re.S)
    clock_nets = [re.findall(r'\{([^}]*)\}', line)[1] for line in branches.group(1).strip().splitlines()] \
        if branches and branches.group(1).strip() else []

    if components(args.routed) != components(args.patched):
        raise SystemExit('eco splice: the router changed the cells')
    routed = statements(args.routed, 'NETS')
    wanted = set(route_nets) | set(clock_nets)
    missing = sorted(name for name in wanted if name not in routed)
    if missing:
        raise SystemExit(f'eco splice: not in the routed DEF: {missing[:5]}')
    unrouted = sorted(name for name in wanted if '+ ROUTED' not in routed[name] and routed[name].count('(') > 3)
    if unrouted:
        raise SystemExit(f'eco splice: left unrouted: {unrouted[:5]}')

    replaced = 0
    with open(args.patched) as source, open(args.output, 'w') as output:
        inside = False
        current = []
        for line in source:
            if not inside:
                output.write(line)
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                inside = False
                output.write(line)
                continue
            current.append(line)
            if not line.rstrip().endswith(';'):
                continue
            statement = ''.join(current)
            current = []
            name = unescape(re.match(r'\s*- (\S+)', statement).group(1))
            if name in wanted:
                statement = routed[name]
                replaced += 1
            output.write(statement)
    if replaced != len(wanted):
        raise SystemExit(f'eco splice: {replaced} of {len(wanted)} nets replaced')
    print(f'eco splice: {len(route_nets)} routed nets and {len(clock_nets)} clock nets with a branch spliced')


if __name__ == '__main__':
    main()
