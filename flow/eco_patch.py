"""Metal-only patch: finds the registers whose next state
differs between the routed base netlist and a synthesis of the new RTL,
takes their fan-in cones back to nets the base already has, maps the cones
onto the spare types and writes the connections for the router."""

import argparse
import itertools
import json
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import ALL_ONES, Netlist, Simulator, parse_function, parse_liberty  # noqa: E402

WORDS = 1024
SPARE_TYPES = {'inv': 'sg13g2_inv_2', 'nand2': 'sg13g2_nand2_1', 'nor2': 'sg13g2_nor2_1',
               'aoi': 'sg13g2_a21oi_1', 'mux': 'sg13g2_mux2_1', 'buf': 'sg13g2_buf_2',
               'flop': 'sg13g2_sdfrbpq_1'}
CLOCK_PATH_PREFIXES = ('sg13g2_buf', 'sg13g2_inv', 'sg13g2_dlygate')
# A patch cube with one gate more is preferred where it saves this much wire
# to its literals, because long patch wires break the antenna rules
CELL_WIRE = 100.0
COMPLEMENT_REACH = 50.0


# PLACEMENT

def read_placement(path):
    """Instance locations in um from the DEF's components."""
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_pins(path):
    """Port locations in um from the DEF's pins."""
    pins = {}
    units = 1000.0
    name = None
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('PINS'):
            inside = True
        elif line.startswith('END PINS'):
            break
        elif inside:
            match = re.match(r'\s*- (\S+) ', line)
            if match:
                name = match.group(1).replace('\\', '')
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match and name not in pins:
                pins[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return pins


def read_anchors(path):
    """Register, anchor kind and target, one a line."""
    anchors = {}
    for line in open(path):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ('instance', 'module', 'ports'):
            raise SystemExit(f'eco: unparsed anchor line: {line.strip()}')
        anchors[fields[0]] = (fields[1], fields[2])
    return anchors


def read_avoided(path, design):
    """Spares or base nets of one design that the patch never takes."""
    avoided = set()
    for line in open(path):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f'eco: unparsed line in {path}: {line.strip()}')
        if fields[0] == design:
            avoided.add(fields[1])
    return avoided


def pin_capacitances(path):
    """Input pin capacitance in pF of every cell of a Liberty file."""
    text = open(path).read()
    capacitances = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find('\n  cell', cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():]
            following = re.search(r'\n\s*pin\s*\(', rest)
            own = rest[:following.start()] if following else rest
            value = re.search(r'\n\s*capacitance\s*:\s*([\d.eE+-]+)', own)
            if value and re.search(r'direction\s*:\s*"?input', own):
                capacitances[(cell.group(1), pin.group(1))] = float(value.group(1))
    return capacitances


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SATISFIABILITY

class Cnf:
    """Tseitin clauses for cones of one or two netlists over shared sources."""

    def __init__(self):
        self.clauses = []
        self.count = 0
        self.sources = {}

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def constant(self, value):
        literal = self.source('constant')
        if ('constant',) not in self.sources:
            self.clauses.append([-literal])
            self.sources[('constant',)] = True
        return literal if value else -literal

    def tree(self, node, pins):
        kind = node[0]
        if kind == 'pin':
            return pins[node[1]]
        if kind == 'const':
            return self.constant(node[1])
        if kind == 'not':
            return -self.tree(node[1], pins)
        left = self.tree(node[1], pins)
        right = self.tree(node[2], pins)
        out = self.variable()
        if kind == 'and':
            self.clauses += [[-out, left], [-out, right], [out, -left, -right]]
        elif kind == 'or':
            self.clauses += [[out, -left], [out, -right], [-out, left, right]]
        else:
            self.clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
        return out


class Cone:
    """Literals of nets of one netlist in a Cnf, built on demand."""

    def __init__(self, cnf, simulator, rename=None):
        self.cnf = cnf
        self.sim = simulator
        self.literals = {}
        self.rename = rename or {}

    def literal(self, net):
        netlist = self.sim.netlist
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literals:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                self.literals[current] = self.cnf.constant(current.endswith('1'))
                stack.pop()
                continue
            key = self.sim.source_key(current)
            if key is not None:
                key = self.rename.get(key, key)
                port = key[len('port:'):] if key.startswith('port:') else None
                if port in self.sim.held:
                    self.literals[current] = self.cnf.constant(self.sim.held[port])
                else:
                    self.literals[current] = self.cnf.source(key)
                stack.pop()
                continue
            name, pin = netlist.drivers[current]
            master, pins = netlist.instances[name]
            if master.startswith('sg13g2_tiehi') or master.startswith('sg13g2_tielo'):
                self.literals[current] = self.cnf.constant(master.startswith('sg13g2_tiehi'))
                stack.pop()
                continue
            tree, used = self.sim._tree(master, pin)
            inputs = [netlist.resolve(pins[used_pin]) for used_pin in used]
            missing = [other for other in inputs if other not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            self.literals[current] = self.cnf.tree(tree, {used_pin: self.literals[other]
                                                          for used_pin, other in zip(used, inputs)})
            stack.pop()
        return self.literals[net]


def counterexample(cnf, first, second, inverted=False):
    """None when the two literals are equal (or complementary) for every
    value of the sources, else the set of variables true in a model where
    they differ; z3 decides the miter."""
    out = cnf.variable()
    second = -second if inverted else second
    clauses = cnf.clauses + [[-out, first, second], [-out, -first, -second], [out, -first, second],
                             [out, first, -second], [out]]
    with tempfile.NamedTemporaryFile('w', suffix='.cnf', delete=False) as handle:
        handle.write(f'p cnf {cnf.count} {len(clauses)}\n')
        for clause in clauses:
            handle.write(' '.join(map(str, clause)) + ' 0\n')
        path = handle.name
    try:
        result = subprocess.run(['z3', '-dimacs', '-T:60', path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    lines = result.stdout.split('\n')
    answer = lines[0].strip()
    if answer == 's UNSATISFIABLE':
        return None
    if answer == 's SATISFIABLE':
        return {int(value) for line in lines[1:] if line.startswith('v ')
                for value in line.split()[1:] if int(value) > 0}
    raise RuntimeError(f'eco: undecided proof ({answer or result.stderr.strip()})')


def solve(cnf, first, second, inverted=False):
    """True when the two literals are equal (or complementary) for every
    value of the sources."""
    return counterexample(cnf, first, second, inverted) is None


# REGISTERS

def flops(netlist, cells):
    return sorted(name for name, (master, _) in netlist.instances.items()
                  if master in cells and cells[master]['kind'] == 'flop')


def clock_root(netlist, cells, net):
    """The clock port behind a clock pin, with the enables of the gates on
    the way."""
    enables = []
    inversions = 0
    for _ in range(500):
        net = netlist.resolve(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, enables, inversions % 2
        master, pins = netlist.instances[driver[0]]
        if cells[master]['kind'] == 'gate':
            enables.append(pins['GATE'])
            net = pins['CLK']
        elif master.startswith(CLOCK_PATH_PREFIXES):
            inversions += master.startswith('sg13g2_inv')
            net = pins['A']
        else:
            raise RuntimeError(f'eco: {master} on the clock path of {net}')
    raise RuntimeError('eco: clock path too long')


def data_net(pins):
    return pins['D']


def next_state_value(simulator, cells, name):
    netlist = simulator.netlist
    master, pins = netlist.instances[name]
    data = simulator.value(pins['D'])
    if 'SCE' in pins:
        select = simulator.value(pins['SCE'])
        data = (select & simulator.value(pins['SCD'])) | (~select & data)
    _, enables, _ = clock_root(netlist, cells, pins['CLK'])
    enable = np.full(simulator.words, ALL_ONES, dtype=np.uint64)
    for net in enables:
        enable &= simulator.value(net)
    state = simulator.value(pins['Q'])
    return (enable & data) | (~enable & state)


def next_state_literal(cone, cells, name):
    netlist = cone.sim.netlist
    master, pins = netlist.instances[name]
    cnf = cone.cnf
    data = cone.literal(pins['D'])
    if 'SCE' in pins:
        select = cone.literal(pins['SCE'])
        data = cnf.tree(parse_function('(S*B)+(!S*A)'), {'S': select, 'A': data, 'B': cone.literal(pins['SCD'])})
    _, enables, _ = clock_root(netlist, cells, pins['CLK'])
    state = cone.literal(pins['Q'])
    for net in enables:
        data = cnf.tree(parse_function('(S*B)+(!S*A)'), {'S': cone.literal(net), 'A': state, 'B': data})
    return data


def cone_nets(netlist, cells, start):
    """Every net in the combinational fan-in of the given nets."""
    seen = set()
    stack = [netlist.resolve(net) for net in start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        master, pins = netlist.instances[driver[0]]
        if master not in cells or cells[master]['kind'] != 'comb':
            continue
        for pin in cells[master]['inputs']:
            if pin in pins:
                stack.append(netlist.resolve(pins[pin]))
    return seen


# MAPPING ONTO THE SPARE TYPES

class Mapper:
    """Covers a network of leaf, and, or, xor, mux and not nodes with
    inverters, NAND2, NOR2, AOI21 and 2-input multiplexers, choosing for each
    node and polarity the cover with the fewest cells. A leaf whose
    complement the base already has (through inverters and buffers) is
    taken in either polarity without a cell."""

    def __init__(self, complements=None):
        self.complements = complements or {}
        self.cost_memo = {}
        self.built = {}
        self.cells = []
        self.count = 0

    def cost(self, node, inverted):
        key = (id(node), inverted)
        if key not in self.cost_memo:
            self.cost_memo[key] = min(option[0] for option in self.options(node, inverted))
        return self.cost_memo[key]

    def options(self, node, inverted):
        """(cost, kind, pins as (node, inverted)) for every cover; kind None
        passes a leaf or a not straight through."""
        found = self.options_direct(node, inverted)
        if node[0] in ('and', 'or', 'xor', 'mux'):
            other = self.direct_cost(node, not inverted)
            found = found + [(other + 1, 'inv', {'A': (node, not inverted, 'direct')})]
        return found

    def options_direct(self, node, inverted):
        kind = node[0]
        if kind == 'leaf':
            if inverted and node[1] in self.complements:
                return [(0, None, (('leaf', self.complements[node[1]]), False))]
            if inverted:
                return [(1, 'inv', {'A': (node, False)})]
            return [(0, None, node)]
        if kind == 'not':
            return [(self.cost(node[1], not inverted), None, (node[1], not inverted))]
        found = []
        if kind == 'xor':
            first, second = node[1], node[2]
            found.append((1 + self.cost(first, False) + self.cost(second, inverted) + self.cost(second, not inverted),
                          'mux', {'S': (first, False), 'A0': (second, inverted), 'A1': (second, not inverted)}))
        elif kind == 'mux':
            found.append((1 + self.cost(node[1], False) + self.cost(node[2], inverted) + self.cost(node[3], inverted),
                          'mux', {'S': (node[1], False), 'A0': (node[2], inverted), 'A1': (node[3], inverted)}))
        elif kind == 'and':
            left, right = node[1], node[2]
            if inverted:
                found.append((1 + self.cost(left, False) + self.cost(right, False), 'nand2',
                              {'A': (left, False), 'B': (right, False)}))
            else:
                found.append((1 + self.cost(left, True) + self.cost(right, True), 'nor2',
                              {'A': (left, True), 'B': (right, True)}))
        else:
            left, right = node[1], node[2]
            if inverted:
                found.append((1 + self.cost(left, False) + self.cost(right, False), 'nor2',
                              {'A': (left, False), 'B': (right, False)}))
                for first, second in ((left, right), (right, left)):
                    if first[0] == 'and':
                        found.append((1 + self.cost(first[1], False) + self.cost(first[2], False) +
                                      self.cost(second, False), 'aoi',
                                      {'A1': (first[1], False), 'A2': (first[2], False), 'B1': (second, False)}))
            else:
                found.append((1 + self.cost(left, True) + self.cost(right, True), 'nand2',
                              {'A': (left, True), 'B': (right, True)}))
        return found

    def direct_cost(self, node, inverted):
        key = (id(node), inverted, 'direct')
        if key not in self.cost_memo:
            self.cost_memo[key] = min(option[0] for option in self.options_direct(node, inverted))
        return self.cost_memo[key]

    def build(self, node, inverted, direct=False):
        """The signal of a node in a polarity: ('leaf', key) or ('cell', index)."""
        key = (id(node), inverted, direct)
        if key in self.built:
            return self.built[key]
        options = self.options_direct(node, inverted) if direct else self.options(node, inverted)
        cost, kind, pins = min(options, key=lambda option: option[0])
        if kind is None:
            if pins is node:
                result = ('leaf', node[1])
            else:
                result = self.build(pins[0], pins[1])
        else:
            built_pins = {pin: self.build(*value) if len(value) == 2 else self.build(value[0], value[1], True)
                          for pin, value in pins.items()}
            self.cells.append((kind, built_pins))
            result = ('cell', len(self.cells) - 1)
        self.built[key] = result
        return result


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base-netlist', required=True)
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--new-netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--clock', default='core_clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--max-fanout', type=int, default=8, help="the Liberty's fanout limit")
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'test_mode=0'])
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--record', required=True)
    parser.add_argument('--taken', required=True, help='file for the spares taken, one a line')
    parser.add_argument('--anchors', required=True)
    parser.add_argument('--avoid', help='design and spare, one a line: spares that are never taken')
    parser.add_argument('--avoid-nets', help='design and net, one a line: base nets that never take a load of the patch')
    parser.add_argument('--design', help='the design whose avoided spares and nets apply')
    parser.add_argument('--port-prefix', default='bp_', help='ports whose distance to each new register is reported')
    parser.add_argument('--base-timing', required=True, help="the base's latest arrival, slack and loads of each net")
    parser.add_argument('--min-slack', type=float, default=0.8,
                        help='setup slack in ns that a base net must have in the base to take a load of the patch')
    args = parser.parse_args()

    cells = parse_liberty(args.liberty)
    held = {item.split('=')[0]: int(item.split('=')[1]) for item in args.hold}
    base = Netlist(args.base_netlist)
    base.index(cells)
    new = Netlist(args.new_netlist)
    new.index(cells)
    places = read_placement(args.base_def)
    ports = read_pins(args.base_def)
    anchors = read_anchors(args.anchors)
    capacitances = pin_capacitances(args.liberty)
    base_sim = Simulator(base, cells, WORDS, held)
    new_sim = Simulator(new, cells, WORDS, held)

    # CHANGED REGISTERS
    base_flops = set(flops(base, cells))
    new_flops = flops(new, cells)
    added = [name for name in new_flops if name not in base_flops]
    removed = [name for name in base_flops if name not in new_flops and not name.startswith('spare_')]
    if removed:
        raise SystemExit(f'eco: registers removed by the new RTL: {removed[:5]}')
    added_keys = {f'flop:{name}:Q' for name in added}
    touched = set()
    for name in new_flops:
        if name in added:
            continue
        master, pins = new.instances[name]
        sources = {new_sim.source_key(net) for net in cone_nets(new, cells, [pins['D']] +
                   clock_root(new, cells, pins['CLK'])[1])}
        if sources & added_keys:
            touched.add(name)
        elif not np.array_equal(next_state_value(new_sim, cells, name), next_state_value(base_sim, cells, name)):
            touched.add(name)
    changed = []
    for name in sorted(touched):
        cnf = Cnf()
        equal = solve(cnf, next_state_literal(Cone(cnf, base_sim), cells, name),
                      next_state_literal(Cone(cnf, new_sim), cells, name))
        if not equal:
            changed.append(name)
    print(f'eco: {len(added)} registers added, {len(changed)} changed: {added + changed}')
    if not added and not changed:
        raise SystemExit('eco: the new netlist changes no register')

    # BASE NETS BY VALUE
    clock_pins = {net for net, loads in base.loads.items() if any(pin == 'CLK' for _, pin in loads)}
    by_value = {}
    for net, (name, _) in base.drivers.items():
        master = base.instances[name][0]
        if name.startswith('spare_') or net in clock_pins or master not in cells:
            continue
        if cells[master]['kind'] == 'gate' or master.startswith(('sg13g2_tie', 'sg13g2_dlygate')):
            continue
        by_value.setdefault(base_sim.value(net).tobytes(), []).append(net)

    def driver_place(net):
        driver = base.drivers.get(base.resolve(net))
        return places.get(driver[0]) if driver else None

    # TIMING OF THE BASE
    # A base net that takes a load of the patch must keep its own paths and
    # still reach the patched register, so nets with little setup slack in
    # the base, or at the fanout limit, are left out
    base_slack = {}
    with open(args.base_timing) as handle:
        next(handle)
        for line in handle:
            net, _, slack, _ = line.rstrip('\n').split('\t')
            base_slack[net] = float(slack) if slack not in ('', 'INF', 'none') else 1e9
    late = set()
    avoided_nets = read_avoided(args.avoid_nets, args.design) if args.avoid_nets else set()
    for key in list(by_value):
        kept = [net for net in by_value[key]
                if base_slack.get(net, 1e9) >= args.min_slack and len(base.loads.get(net, [])) < args.max_fanout
                and net not in avoided_nets]
        late.update(set(by_value[key]) - set(kept))
        if kept:
            by_value[key] = kept
        else:
            del by_value[key]
    print(f'eco: {len(late)} base nets left out for slack under {args.min_slack} ns, {args.max_fanout} loads or by name'
          + (f' ({" ".join(sorted(avoided_nets))})' if avoided_nets else ''))

    usable_nets = {net for nets in by_value.values() for net in nets}
    input_ports = set(base.inputs)

    # COMPLEMENTS
    # Nets on one chain of inverters and buffers, by polarity; each net's
    # complement is the one of the other polarity nearest its own driver,
    # if that lies within COMPLEMENT_REACH, and ports keep their own net
    chain_of = {}
    for net in usable_nets:
        root, parity = net, 0
        for _ in range(50):
            driver = base.drivers.get(root)
            master = base.instances[driver[0]][0] if driver else ''
            if not master.startswith(('sg13g2_inv', 'sg13g2_buf')):
                break
            parity ^= master.startswith('sg13g2_inv')
            root = base.resolve(base.instances[driver[0]][1]['A'])
        chain_of.setdefault(root, []).append((net, parity))
        if root in usable_nets and root != net:
            chain_of[root].append((root, 0))
    complements = {}
    for members in chain_of.values():
        members = sorted(set(members))
        for net, parity in members:
            others = [other for other, own in members if own != parity]
            here = driver_place(net)
            if not others or here is None or net in input_ports:
                continue
            nearest = min(others, key=lambda other: (distance(driver_place(other) or (1e9, 1e9), here), other))
            if distance(driver_place(nearest) or (1e9, 1e9), here) <= COMPLEMENT_REACH:
                complements[('base', net)] = ('base', nearest)

    def module_centroid(name):
        prefix = name.rsplit('.', 1)[0] + '.'
        points = [places[other] for other in base_flops if other.startswith(prefix) and other in places]
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # CONES BACK TO BASE NETS
    nodes = {}
    own_nodes = {}
    proofs = {'proved': 0, 'refuted': 0}

    def leaf(key):
        return ('leaf', key)

    # A port meets its input buffer first, as the sign-off requires, so the
    # patch taps the buffer's output and not the port's own net
    def buffered(port):
        net = base.resolve(port)
        loads = base.loads.get(net, [])
        if len(loads) == 1 and loads[0][1] == 'A' and base.instances[loads[0][0]][0].startswith('sg13g2_buf'):
            return base.resolve(base.instances[loads[0][0]][1]['X'])
        return net

    def node_for(net, anchor, own=False):
        net = new.resolve(net)
        cache = own_nodes if own else nodes
        if net in cache:
            return cache[net]
        key = new_sim.source_key(net)
        if key is not None:
            kind, name, pin = key.split(':', 2) if key.count(':') >= 2 else (key.split(':')[0], key.split(':', 1)[1], None)
            if kind == 'port':
                node = leaf(('base', buffered(name)))
            elif kind == 'flop' and name in added:
                node = leaf(('flop', name))
            elif kind in ('flop', 'macro'):
                node = leaf(('base', base.resolve(base.instances[name][1][pin])))
            else:
                raise SystemExit(f'eco: no base net for source {key}')
            cache[net] = node
            return node
        value = new_sim.value(net)
        # An own cone starts at registers and ports, so that its gates are
        # spares beside the new register and no existing net gains a load
        for candidates, inverted in ((by_value.get(value.tobytes(), []), False),
                                     (by_value.get((~value).tobytes(), []), True)) if not own else ():
            ranked = sorted(candidates, key=lambda other: distance(driver_place(other) or (1e9, 1e9), anchor))
            for other in ranked[:6]:
                cnf = Cnf()
                if solve(cnf, Cone(cnf, base_sim).literal(other), Cone(cnf, new_sim).literal(net), inverted):
                    proofs['proved'] += 1
                    node = leaf(('base', other))
                    nodes[net] = ('not', node) if inverted else node
                    return nodes[net]
                proofs['refuted'] += 1
        name, pin = new.drivers[net]
        master, pins = new.instances[name]
        if master.startswith('sg13g2_mux2'):
            node = ('mux', node_for(pins['S'], anchor, own), node_for(pins['A0'], anchor, own),
                    node_for(pins['A1'], anchor, own))
        else:
            node = convert(parse_function(cells[master]['outputs'][pin]), pins, anchor, own)
        cache[net] = node
        return node

    def convert(tree, pins, anchor, own=False):
        if tree[0] == 'pin':
            return node_for(pins[tree[1]], anchor, own)
        if tree[0] == 'const':
            raise SystemExit('eco: a constant in a patch cone')
        return (tree[0],) + tuple(convert(child, pins, anchor, own) for child in tree[1:])

    def leaves_of(node, found):
        if node[0] == 'leaf':
            found.add(node)
        else:
            for child in node[1:]:
                leaves_of(child, found)
        return found

    def leaf_value(node):
        kind, name = node[1]
        if kind == 'flop':
            return new_sim.value(new.instances[name][1]['Q'])
        return base_sim.value(name)

    def single_net_patch(name, anchor):
        """The old data net of a changed register joined by one gate with one
        net of the base or of the new data cone, where simulation and a proof
        show that this gives the new data. The cheapest such patch is kept."""
        old = base.resolve(base.instances[name][1]['D'])
        new_data = new.instances[name][1]['D']
        new_value = new_sim.value(new_data)
        old_value = base_sim.value(old)
        forms = []
        for function in ('or', 'and'):
            for inverted in (False, True):
                forms.append((function, inverted))

        def fits(value):
            for function, inverted in forms:
                other = ~value if inverted else value
                joined = (old_value | other) if function == 'or' else (old_value & other)
                if np.array_equal(joined, new_value):
                    return function, inverted
            return None

        candidates = []
        for key, nets in by_value.items():
            form = fits(np.frombuffer(key, dtype=np.uint64))
            if form:
                nearest = min(nets, key=lambda other: (distance(driver_place(other) or (1e9, 1e9), anchor), other))
                candidates.append((form, leaf(('base', nearest))))
        for net in sorted(cone_nets(new, cells, [new_data])):
            if new.resolve(net) == new.resolve(new_data):
                continue
            form = fits(new_sim.value(net))
            if form:
                candidates.append((form, ('net', net)))
        ranked = []
        for (function, inverted), source in candidates:
            node = node_for(source[1], anchor) if source[0] == 'net' else source
            node = ('not', node) if inverted else node
            patch = (function, leaf(('base', old)), node)
            ranked.append((Mapper(complements).cost(patch, False), str(patch), patch))
        for cost, _, patch in sorted(ranked)[:8]:
            cnf = Cnf()
            if solve(cnf, node_literal(patch, cnf, Cone(cnf, base_sim), Cone(cnf, new_sim)),
                     next_state_data(cnf, Cone(cnf, new_sim), name)):
                print(f'eco: {name.split("$")[0]} is its old data with one {patch[0]} gate, {cost} cells')
                return patch
        return None

    def net_reach(net, point):
        """Distance from a point to the nearest pin of a base net."""
        pins = [base.drivers.get(net)] + base.loads.get(net, [])
        points = [places[pin[0]] for pin in pins if pin and pin[0] in places]
        return min(distance(other, point) for other in points) if points else 1e9

    def difference_patch(name, data):
        """The old data net of a changed register with an or of one cube of
        at most three literals, where that covers the change; such a patch
        keeps the old cone and adds two to five gates. The literals are the
        cut points of the new data cone and the base nets of the decode that
        feeds the register's own bus, and cubes are proved cheapest cover
        and shortest wires first."""
        old = base.resolve(base.instances[name][1]['D'])
        point = places[name]
        new_value = new_sim.value(new.instances[name][1]['D'])
        old_value = base_sim.value(old)
        if np.any(old_value & ~new_value):
            return None
        needed = new_value & ~old_value
        pool = leaves_of(data, set())
        bus = name.split('$')[0].split('[')[0] + '['
        siblings = [other for other in base_flops if other.startswith(bus)]
        for net in cone_nets(base, cells, [base.instances[other][1]['D'] for other in siblings]):
            if net in usable_nets:
                pool.add(leaf(('base', net)))
        literals = []
        for node in sorted(pool, key=str):
            kind, source = node[1]
            reach = distance(anchor_of[source]['point'], point) if kind == 'flop' else net_reach(source, point)
            value = leaf_value(node)
            for inverted in (False, True):
                own = ~value if inverted else value
                if not np.any(needed & ~own):
                    outside = own & ~new_value
                    literals.append((int(np.unpackbits(outside.view(np.uint8)).sum()), reach, str(node), inverted,
                                     ('not', node) if inverted else node, own))
        literals.sort(key=lambda item: item[:4])
        outside = np.array([item[5] & ~new_value for item in literals]).reshape(len(literals), -1)

        # Cubes that simulation leaves, as index tuples
        cubes = [(index,) for index, item in enumerate(literals) if item[0] == 0]
        for first in range(min(100, len(literals))):
            rest = np.nonzero(~(outside[first + 1:] & outside[first]).any(axis=1))[0] + first + 1
            cubes += [(first, int(second)) for second in rest]
        for first in range(min(40, len(literals))):
            for second in range(first + 1, min(150, len(literals))):
                common = outside[first] & outside[second]
                if not common.any():
                    continue
                rest = np.nonzero(~(outside[second + 1:] & common).any(axis=1))[0] + second + 1
                cubes += [(first, second, int(third)) for third in rest]
        ranked = []
        for cube in cubes:
            # Every order of the product is costed, because a literal with a
            # complement in the base saves its inverter only beside the right
            # partner
            groupings = []
            for order in itertools.permutations(cube):
                product = literals[order[0]][4]
                for index in order[1:]:
                    product = ('and', product, literals[index][4])
                candidate = ('or', leaf(('base', old)), product)
                mapper = Mapper(complements)
                mapper.build(candidate, False)
                used = {signal[1] for _, pins in mapper.cells for signal in pins.values() if signal[0] == 'leaf'}
                reach = sum(distance(anchor_of[source]['point'], point) if kind == 'flop' else net_reach(source, point)
                            for kind, source in used)
                groupings.append((len(mapper.cells) * CELL_WIRE + reach, len(mapper.cells), reach, str(candidate),
                                  candidate))
            score, cost, reach, _, candidate = min(groupings)
            ranked.append((score, cost, reach, cube, candidate))
        ranked.sort(key=lambda item: item[:4])

        # Random values seldom meet a wide address decode, so a refuted
        # cube's counterexample is kept and rules out every other cube
        # that it refutes
        cnf = Cnf()
        base_cone = Cone(cnf, base_sim)
        new_cone = Cone(cnf, new_sim)
        target = next_state_data(cnf, new_cone, name)
        old_literal = base_cone.literal(old)
        literal_of = [node_literal(item[4], cnf, base_cone, new_cone) for item in literals]
        models = []

        def holds(literal, model):
            return (abs(literal) in model) == (literal > 0)

        def consistent(cube, model):
            product = all(holds(literal_of[index], model) for index in cube)
            return (holds(old_literal, model) or product) == holds(target, model)

        tried = 0
        for _, cost, reach, cube, candidate in ranked:
            if not all(consistent(cube, model) for model in models):
                continue
            if tried == 200:
                break
            tried += 1
            model = counterexample(cnf, node_literal(candidate, cnf, base_cone, new_cone), target)
            if model is None:
                print(f'eco: {name.split("$")[0]} is its old data or a cube of {len(cube)}, '
                      f'{cost} cells, {reach:.0f} um to its literals, {tried} proofs')
                return candidate
            models.append(model)
        print(f'eco: {name.split("$")[0]} has no cube of its decode, {tried} refuted')
        return None

    def node_literal(node, cnf, base_cone, new_cone):
        if node[0] == 'leaf':
            kind, name = node[1]
            if kind == 'flop':
                return new_cone.literal(new.instances[name][1]['Q'])
            return base_cone.literal(name)
        if node[0] == 'not':
            return -node_literal(node[1], cnf, base_cone, new_cone)
        children = [node_literal(child, cnf, base_cone, new_cone) for child in node[1:]]
        if node[0] == 'mux':
            return cnf.tree(parse_function('(!S*A)+(S*B)'), dict(zip('SAB', children)))
        function = {'and': 'A*B', 'or': 'A+B', 'xor': 'A^B'}[node[0]]
        return cnf.tree(parse_function(function), dict(zip('AB', children)))

    def next_state_data(cnf, cone, name):
        return cone.literal(new.instances[name][1]['D'])

    # ANCHORS
    # An added register goes to the spare flop nearest its anchor: the ports
    # of a prefix, an instance of the base, or by default the centre of its
    # own module's flops. Behind a port or instance anchor the whole cone is
    # built of spares beside the flop.
    anchor_of = {}
    for name in added:
        register = name.split('$')[0]
        kind, target = anchors.get(register, ('module', register.rsplit('.', 1)[0]))
        if kind == 'ports':
            points = [point for port, point in ports.items() if port.startswith(target)]
            if not points:
                raise SystemExit(f'eco: anchor {target} of {register} names no port')
            point = (sum(item[0] for item in points) / len(points), sum(item[1] for item in points) / len(points))
        elif kind == 'instance':
            matches = [other for other in places if other.split('$')[0] == target]
            if len(matches) != 1:
                raise SystemExit(f'eco: anchor {target} of {register} matches {len(matches)} instances')
            point = places[matches[0]]
        else:
            points = [places[other] for other in base_flops if other.startswith(target + '.') and other in places]
            if not points:
                raise SystemExit(f'eco: anchor {target} of {register} has no flops')
            point = (sum(item[0] for item in points) / len(points), sum(item[1] for item in points) / len(points))
        anchor_of[name] = {'register': register, 'kind': kind, 'target': target, 'point': point}
    unused = set(anchors) - {item['register'] for item in anchor_of.values()}
    if unused:
        raise SystemExit(f'eco: anchors name no added register: {sorted(unused)}')

    targets = []
    for name in added + changed:
        master, pins = new.instances[name]
        anchor = anchor_of[name]['point'] if name in added else places[name]
        own = name in added and anchor_of[name]['kind'] in ('instance', 'ports')
        _, enables, _ = clock_root(new, cells, pins['CLK'])
        data = node_for(pins['D'], anchor, own)
        if name in added:
            for enable in enables:
                data = ('mux', node_for(enable, anchor, own), leaf(('flop', name)), data)
        else:
            cnf = Cnf()
            base_enable = Cone(cnf, base_sim)
            new_enable = Cone(cnf, new_sim)
            first = cnf.tree(parse_function('A'), {'A': cnf.constant(1)})
            second = first
            for enable in clock_root(base, cells, base.instances[name][1]['CLK'])[1]:
                first = cnf.tree(parse_function('A*B'), {'A': first, 'B': base_enable.literal(enable)})
            for enable in enables:
                second = cnf.tree(parse_function('A*B'), {'A': second, 'B': new_enable.literal(enable)})
            if not solve(cnf, first, second):
                raise SystemExit(f'eco: the clock enable of {name} changed')
            options = [data] + [patch for patch in (single_net_patch(name, anchor), difference_patch(name, data))
                                if patch is not None]
            data = min(options, key=lambda option: Mapper(complements).cost(option, False))
        targets.append((name, anchor, data))
    print(f'eco: cut points {proofs["proved"]} proved, {proofs["refuted"]} candidates refuted')

    # MAPPING
    mapper = Mapper(complements)
    outputs = {}
    owner = {}
    for name, anchor, data in targets:
        before = len(mapper.cells)
        outputs[name] = mapper.build(data, False)
        for index in range(before, len(mapper.cells)):
            owner[index] = name
    print(f'eco: {len(mapper.cells)} gates: ' + ', '.join(
        f'{sum(1 for kind, _ in mapper.cells if kind == spare)} {spare}' for spare in SPARE_TYPES if spare != 'flop'))

    # SPARES
    free = {}
    for name, (master, _) in base.instances.items():
        match = re.match(r'spare_(\w+?)_\d+_\d+$', name)
        if match and match.group(1) in SPARE_TYPES:
            if master != SPARE_TYPES[match.group(1)]:
                raise SystemExit(f'eco: {name} is a {master}')
            free.setdefault(match.group(1), []).append(name)
    avoided = read_avoided(args.avoid, args.design) if args.avoid else set()
    for kind in free:
        free[kind] = [name for name in free[kind] if name not in avoided]
    if avoided:
        print(f'eco: spares left out: {" ".join(sorted(avoided))}')

    def take(kind, point):
        if not free.get(kind):
            raise SystemExit(f'eco: no spare {kind} left')
        best = min(free[kind], key=lambda other: (distance(places[other], point), other))
        free[kind].remove(best)
        return best

    flop_spares = {}
    for name, anchor, _ in targets:
        if name in added and anchor_of[name]['kind'] == 'ports':
            points = [point for port, point in ports.items() if port.startswith(anchor_of[name]['target'])]
            nearest = min(free.get('flop', []), key=lambda spare: (min(distance(places[spare], point) for point in points),
                                                                   spare))
            free['flop'].remove(nearest)
            flop_spares[name] = nearest
            anchor_of[name]['point'] = min(points, key=lambda point: distance(places[nearest], point))
        elif name in added:
            flop_spares[name] = take('flop', anchor)
    target_place = {name: places[flop_spares.get(name, name)] for name, _, _ in targets}

    def signal_place(signal, spares):
        if signal[0] == 'cell':
            return places[spares[signal[1]]]
        kind, name = signal[1]
        if kind == 'flop':
            return places[flop_spares[name]]
        return driver_place(name)

    # Each gate goes between its latest input and its consumer, so that
    # the path with the least slack in the base gets the short wires. An
    # inverter of a base net goes beside that net's driver, so that a weak
    # driver of the base sees a short wire and the spare drives the long one.
    def signal_slack(signal):
        if signal[0] == 'cell':
            return cell_slack[signal[1]]
        kind, name = signal[1]
        return 1e9 if kind == 'flop' else base_slack.get(name, 1e9)

    gate_spares = {}
    cell_slack = {}

    def place(index):
        if index in gate_spares:
            return
        kind, pins = mapper.cells[index]
        for signal in pins.values():
            if signal[0] == 'cell':
                place(signal[1])
        signals = [signal for signal in pins.values() if signal_place(signal, gate_spares)]
        latest = min(signals, key=lambda signal: signal_slack(signal))
        cell_slack[index] = min(signal_slack(signal) for signal in pins.values())
        inputs = signal_place(latest, gate_spares)
        consumer = target_place[owner[index]]
        if owner[index] in anchor_of and anchor_of[owner[index]]['kind'] in ('instance', 'ports'):
            gate_spares[index] = take(kind, consumer)
        elif len(pins) == 1 and latest[0] == 'leaf':
            gate_spares[index] = take(kind, inputs)
        else:
            gate_spares[index] = take(kind, ((inputs[0] + consumer[0]) / 2, (inputs[1] + consumer[1]) / 2))

    # The changed registers, whose paths the base has already timed, take
    # the spares nearest them before the added registers do
    for index in sorted(range(len(mapper.cells)), key=lambda index: (owner[index] in added, index)):
        place(index)

    # NETS AND CONNECTIONS
    connections = []
    new_nets = []
    touched = set()

    def base_pin_net(instance, pin):
        return base.resolve(base.instances[instance][1][pin])

    def connect(instance, pin, net):
        old = base.instances[instance][1].get(pin)
        if old is not None:
            touched.add(base.resolve(old))
        touched.add(net)
        connections.append((instance, pin, net))

    flop_nets = {}
    for name in added:
        register = name.split('$')[0]
        flop_nets[name] = register
        new_nets.append(register)
    cell_nets = {}
    for index, (kind, _) in enumerate(mapper.cells):
        cell_nets[index] = f'eco_{gate_spares[index]}'
        new_nets.append(cell_nets[index])

    def signal_net(signal):
        if signal[0] == 'cell':
            return cell_nets[signal[1]]
        kind, name = signal[1]
        return flop_nets[name] if kind == 'flop' else name

    spare_pins = {'inv': ('A', 'Y'), 'nand2': ('Y',), 'nor2': ('Y',), 'aoi': ('Y',), 'mux': ('X',), 'buf': ('X',)}
    for index, (kind, pins) in enumerate(mapper.cells):
        spare = gate_spares[index]
        for pin, signal in pins.items():
            connect(spare, pin, signal_net(signal))
        connect(spare, spare_pins[kind][-1], cell_nets[index])

    # REGISTERS
    base_reset = {}
    for name, _, _ in targets:
        if name not in added:
            connect(name, 'D', signal_net(outputs[name]))
    chains = trace_chains(base, cells)
    scan_flops = {flop: (chain, position) for chain, members in chains.items()
                  for position, flop in enumerate(members['flops'])}
    insertions = []
    branches = []
    extra_loads = {}

    def fanout(net):
        return len(base.loads.get(net, [])) + extra_loads.get(net, 0)

    def driven_from(net, port):
        inversions = 0
        for _ in range(100):
            if net == port:
                return inversions % 2 == 0
            driver = base.drivers.get(net)
            if driver is None:
                return False
            master, own = base.instances[driver[0]]
            if not master.startswith(CLOCK_PATH_PREFIXES):
                return False
            inversions += master.startswith('sg13g2_inv')
            net = base.resolve(own['A'])
        return False

    for name in added:
        spare = flop_spares[name]
        point = places[spare]
        master, pins = new.instances[name]
        clock, enables, inversions = clock_root(new, cells, pins['CLK'])
        if clock != args.clock or enables or inversions:
            raise SystemExit(f'eco: {name} is not on the free {args.clock} tree')
        nearby = sorted((flop for flop in base_flops if not flop.startswith('spare_') and flop in places),
                        key=lambda flop: (distance(places[flop], point), flop))

        # Clock, reset and scan enable come from the nearest net of each
        # that can take one more load within the Liberty's fanout limit
        clock_net = reset_net = scan_enable_net = None
        for flop in nearby:
            root, flop_enables, flop_inversions = clock_root(base, cells, base.instances[flop][1]['CLK'])
            candidate = base_pin_net(flop, 'CLK')
            if root == args.clock and not flop_enables and not flop_inversions and fanout(candidate) < args.max_fanout:
                clock_net = candidate
                clock_flop = flop
                break
        new_reset = new.resolve(pins['RESET_B'])
        for flop in nearby[:400]:
            candidate = base_pin_net(flop, 'RESET_B')
            if fanout(candidate) >= args.max_fanout or \
                    base_sim.value(candidate).tobytes() != new_sim.value(new_reset).tobytes():
                continue
            cnf = Cnf()
            if solve(cnf, Cone(cnf, base_sim).literal(candidate), Cone(cnf, new_sim).literal(new_reset)):
                reset_net = candidate
                reset_flop = flop
                break
        for flop in nearby:
            candidate = base_pin_net(flop, 'SCE') if 'SCE' in base.instances[flop][1] else None
            if candidate and fanout(candidate) < args.max_fanout and driven_from(candidate, args.scan_enable):
                scan_enable_net = candidate
                break
        if clock_net is None or reset_net is None or scan_enable_net is None:
            raise SystemExit(f'eco: no clock, reset or scan enable net near {spare}')

        # The nearest chain place whose next flop hangs on the same clock
        # net, so that the shift into it sees no skew
        chain_flop = None
        for flop in nearby:
            if flop not in scan_flops or chains[scan_flops[flop][0]]['clock'] != args.clock:
                continue
            chain, _ = scan_flops[flop]
            order = chains[chain]['pins']
            index = order.index((flop, 'SCD'))
            successor_pin = order[index + 1]
            if successor_pin[0] != 'port' and base_pin_net(successor_pin[0], 'CLK') == clock_net:
                chain_flop = flop
                break
        if chain_flop is None:
            raise SystemExit(f'eco: no chain place on {clock_net}')
        successor_net = base_pin_net(*successor_pin)
        connect(spare, 'CLK', clock_net)
        connect(spare, 'RESET_B', reset_net)
        connect(spare, 'D', signal_net(outputs[name]))
        connect(spare, 'SCE', scan_enable_net)
        connect(spare, 'SCD', successor_net)
        connect(spare, 'Q', flop_nets[name])
        connect(successor_pin[0], successor_pin[1], flop_nets[name])
        for net in (clock_net, reset_net, scan_enable_net):
            extra_loads[net] = extra_loads.get(net, 0) + 1
        members = chains[chain]
        members['flops'].insert(members['flops'].index(chain_flop) + 1, spare)
        members['pins'].insert(index + 1, (spare, 'SCD'))
        # The new clock branch is routed to the nearest sink's clock pin
        sinks = [instance for instance, pin in base.loads.get(clock_net, []) if pin == 'CLK' and instance in places]
        sink = min(sinks, key=lambda instance: (distance(places[instance], point), instance))
        branches.append((spare, clock_net, sink))
        insertions.append({'register': name, 'spare': spare, 'place': point, 'clock_net': clock_net,
                           'clock_sinks': len(base.loads.get(clock_net, [])), 'branch_to': sink,
                           'clock_from': clock_flop, 'reset_net': reset_net, 'reset_from': reset_flop,
                           'chain': chain, 'after': chain_flop, 'before': successor_pin[0],
                           'scan_enable_net': scan_enable_net})

    # ANCHOR REPORT
    port_places = {name: point for name, point in ports.items() if name.startswith(args.port_prefix)}
    anchor_report = []
    for name in added:
        item = anchor_of[name]
        point = places[flop_spares[name]]
        nearest_port = min(port_places, key=lambda port: (distance(port_places[port], point), port)) if port_places else None
        entry = {'register': item['register'], 'spare': flop_spares[name], 'place': point, 'anchor': item['kind'],
                 'target': item['target'], 'anchor_place': [round(value, 2) for value in item['point']],
                 'distance': round(distance(point, item['point']), 1),
                 'port': nearest_port,
                 'port_distance': round(distance(point, port_places[nearest_port]), 1) if nearest_port else None}
        entry['gates'] = [gate_spares[index] for index in owner if owner[index] == name]
        anchor_report.append(entry)
        print(f'eco: anchor {entry["register"]} on {entry["spare"]} at ({point[0]:.1f}, {point[1]:.1f}), '
              f'{entry["anchor"]} {entry["target"]} at ({item["point"][0]:.1f}, {item["point"][1]:.1f}), '
              f'{entry["distance"]:.1f} um from it, {entry["port_distance"]} um from {entry["port"]}')
        for spare in entry['gates']:
            print(f'eco: anchor {entry["register"]} gate {spare} at ({places[spare][0]:.1f}, {places[spare][1]:.1f}), '
                  f'{distance(places[spare], point):.1f} um from its flop')

    # PORT LOADS
    # Liberty pin capacitance of every pin that a patch connects to an
    # input port's net or to the net of its input buffer, beside the load
    # that the net has in the base
    port_loads = []
    input_ports = set(base.inputs)
    port_nets = {}
    for port in input_ports:
        for net in {base.resolve(port), buffered(port)}:
            port_nets[net] = port
    for net_name in sorted({net for _, _, net in connections if net in port_nets}):
        port = port_nets[net_name]
        before = [(instance, pin) for instance, pin in base.loads.get(net_name, [])]
        gained = [(instance, pin) for instance, pin, net in connections if net == net_name]

        def load(pins):
            total = 0.0
            for instance, pin in pins:
                master = base.instances[instance][0]
                if (master, pin) not in capacitances:
                    raise SystemExit(f'eco: no Liberty capacitance for {master}/{pin}')
                total += capacitances[(master, pin)]
            return total * 1000.0
        entry = {'port': port, 'net': net_name, 'loads_before': len(before), 'load_before_ff': round(load(before), 2),
                 'loads_added': [f'{instance}/{pin}' for instance, pin in gained], 'load_added_ff': round(load(gained), 2)}
        port_loads.append(entry)
        where = 'its own net' if net_name == base.resolve(port) else f'its input buffer\'s net {net_name}'
        print(f'eco: port {port} gains on {where} {len(gained)} load of {entry["load_added_ff"]:.2f} fF '
              f'({", ".join(entry["loads_added"])}), {len(before)} load of {entry["load_before_ff"]:.2f} fF before')

    # OUTPUTS
    with open(args.tcl, 'w') as handle:
        handle.write('# Generated by flow/eco_patch.py\n')
        handle.write('set eco_new_nets {\n' + ''.join(f'  {{{net}}}\n' for net in new_nets) + '}\n')
        handle.write('set eco_connections {\n' + ''.join(f'  {{{instance}}} {pin} {{{net}}}\n'
                                                       for instance, pin, net in connections) + '}\n')
        handle.write('set eco_touched_nets {\n' + ''.join(f'  {{{net}}}\n' for net in sorted(touched)) + '}\n')
        handle.write('set eco_clock_branches {\n' + ''.join(f'  {{{spare}}} {{{net}}} {{{sink}}}\n'
                                                         for spare, net, sink in branches) + '}\n')
    record = {
        'added': added, 'changed': changed,
        'cells': [{'spare': gate_spares[index], 'type': kind, 'for': owner[index].split('$')[0],
                   'place': places[gate_spares[index]],
                   'inputs': {pin: signal_net(signal) for pin, signal in pins.items()},
                   'output': cell_nets[index]} for index, (kind, pins) in enumerate(mapper.cells)],
        'registers': insertions,
        'anchors': anchor_report,
        'port_loads': port_loads,
        'spares': sorted(list(gate_spares.values()) + list(flop_spares.values())),
        'touched_nets': sorted(touched),
        'chains': {chain: {'clock': members['clock'], 'flops': len(members['flops'])}
                   for chain, members in sorted(chains.items())},
    }
    json.dump(record, open(args.record, 'w'), indent=1)
    with open(args.taken, 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in record['spares']))
    for chain, members in sorted(chains.items()):
        print(f'scan: chain {chain} on {members["clock"]}, {len(members["flops"])} flops')
    for item in insertions:
        print(f'eco: {item["register"].split("$")[0]} on {item["spare"]}, clock {item["clock_net"]}, '
              f'reset {item["reset_net"]}, chain {item["chain"]} after {item["after"]}')
    for entry in record['cells']:
        print(f'eco: {entry["spare"]} {entry["type"]} for {entry["for"]}')
    print(f'eco: {len(record["spares"])} spares taken, {len(touched)} nets touched')


def trace_chains(netlist, cells):
    """Scan chains from scan_in[k] to scan_out[k]: their flops in order and
    the scan pins that follow each flop."""
    chains = {}
    for port in netlist.inputs:
        match = re.match(r'scan_in\[(\d+)\]$', port)
        if not match:
            continue
        chain = int(match.group(1))
        flops_in_chain = []
        pins = []
        net = netlist.resolve(port)
        clock = None
        scan_out = f'scan_out[{chain}]'
        for _ in range(100000):
            found = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, inversions = frontier.pop()
                if (current, inversions) in seen:
                    continue
                seen.add((current, inversions))
                if scan_out in netlist.outputs and netlist.resolve(scan_out) == current and not inversions:
                    found.append(('port', scan_out))
                for name, pin in netlist.loads.get(current, []):
                    master, own = netlist.instances[name]
                    kind = cells.get(master, {}).get('kind')
                    if (pin == 'SCD' or (pin == 'D' and kind == 'latch')) and not inversions:
                        found.append((name, pin))
                    elif pin == 'A' and master.startswith(('sg13g2_buf', 'sg13g2_dlygate')):
                        frontier.append((netlist.resolve(own['X']), inversions))
                    # Timing repair shares inverter pairs between the chain
                    # and the logic that a flop drives
                    elif pin == 'A' and master.startswith('sg13g2_inv') and inversions < 2:
                        frontier.append((netlist.resolve(own['Y']), inversions ^ 1))
            if len(found) != 1:
                raise SystemExit(f'eco: chain {chain} has {len(found)} successors at {net}')
            name, pin = found[0]
            pins.append((name, pin))
            if name == 'port':
                break
            master, own = netlist.instances[name]
            if cells[master]['kind'] == 'flop':
                flops_in_chain.append(name)
                if clock is None:
                    clock = clock_root(netlist, cells, own['CLK'])[0]
            net = netlist.resolve(own['Q'])
        chains[chain] = {'clock': clock, 'flops': flops_in_chain, 'pins': pins}
    if not chains:
        raise SystemExit('eco: no scan chain found')
    return chains


if __name__ == '__main__':
    main()
