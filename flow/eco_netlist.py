"""Gate-level netlists, cell functions and bit-parallel simulation for the
metal-only patch."""

import hashlib
import re

import numpy as np


# CELL FUNCTIONS

def parse_liberty(path):
    """Cells with their pins, directions, output functions and kind."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            char = text[index]
            if char == '{':
                depth += 1
            elif char == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {'inputs': [], 'outputs': {}, 'kind': 'comb'}
        if 'clock_gating_integrated_cell' in body:
            cell['kind'] = 'gate'
        elif re.search(r'\n\s*ff\s*\(', body):
            cell['kind'] = 'flop'
        elif re.search(r'\n\s*latch\s*\(', body):
            cell['kind'] = 'latch'
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            rest = body[pin.end():]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', rest).group(1)
            following = re.search(r'\n\s*pin\s*\(', rest)
            own = rest[:following.start()] if following else rest
            if direction == 'input':
                cell['inputs'].append(pin.group(1))
            elif direction == 'output':
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                cell['outputs'][pin.group(1)] = function.group(1) if function else None
        cells[name] = cell
    return cells


def parse_function(text):
    """A Liberty function as a nested tuple: ('and', a, b), ('or', ...),
    ('xor', ...), ('not', a), ('pin', name) or ('const', value)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_unary())
        return node

    def parse_unary():
        if peek() == '!':
            take()
            node = ('not', parse_unary())
        elif peek() == '(':
            take()
            node = parse_or()
            take()
        else:
            token = take()
            node = ('const', int(token)) if token in ('0', '1') else ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f'unparsed function: {text}')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return ALL_ONES if tree[1] else ALL_ZEROS
    if kind == 'not':
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
ALL_ZEROS = np.uint64(0)


# NETLISTS

class Netlist:
    """A flat gate-level Verilog module: ports, instances and net aliases."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index('module'):text.rindex('endmodule')]
        statements = body.split(';')
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'inout'):
                self._ports(head, statement)
            elif head in ('wire', 'reg', 'tri'):
                continue
            elif head == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                self.alias[self._net(left)] = self._net(right)
            else:
                self._instance(statement)
        self.drivers = {}
        self.loads = {}

    def _ports(self, kind, statement):
        rest = statement[len(kind):].strip()
        width = re.match(r'\[(\d+):(\d+)\]\s*', rest)
        if width:
            rest = rest[width.end():]
        for name in rest.split(','):
            name = self._net(name)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == 'input' else self.outputs).extend(bits)

    @staticmethod
    def _net(text):
        text = text.strip()
        if text.startswith('\\'):
            match = re.match(r'\\(\S+)\s*(\[\d+\])?', text)
            name = match.group(1)
            if match.group(2):
                name += match.group(2)
            return name
        return re.sub(r'\s+', '', text)

    def _instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise ValueError(f'unparsed statement: {statement[:120]}')
        master, name, connections = match.groups()
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', connections):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = self._net(net)
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def index(self, cells):
        """Drivers and loads of every net, from the cells' pin directions."""
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = self.resolve(net)
                if cell and pin in cell['outputs']:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# SIMULATION

def source_words(key, words):
    """The same pseudo-random words for a source of the same name in every
    netlist. A third of the words are sparse and a third dense, so that
    decodes of wide buses are exercised too."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    draws = np.random.default_rng(seed).integers(0, 2**64, size=(4, words), dtype=np.uint64)
    result = draws[0].copy()
    sparse = draws[0] & draws[1] & draws[2] & draws[3]
    dense = draws[0] | draws[1] | draws[2] | draws[3]
    result[1::3] = sparse[1::3]
    result[2::3] = dense[2::3]
    return result


class Simulator:
    """Bit-parallel values of every net, with flop outputs, latch outputs,
    macro outputs and input ports as free sources."""

    def __init__(self, netlist, cells, words, held=None, overrides=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.held = held or {}
        self.overrides = overrides or {}
        self.values = {}
        self.trees = {}

    def source_key(self, net):
        net = self.netlist.resolve(net)
        if net in self.overrides:
            return self.overrides[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return f'port:{net}'
        name, pin = driver
        master = self.netlist.instances[name][0]
        kind = self.cells[master]['kind'] if master in self.cells else 'macro'
        if kind in ('flop', 'latch', 'gate'):
            return f'{kind}:{name}:{pin}'
        if kind == 'macro':
            return f'macro:{name}:{pin}'
        return None

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self._leaf(current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            needed = [self.netlist.resolve(pins[input_pin]) for input_pin in self._tree(master, pin)[1]]
            missing = [other for other in needed if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree, used = self._tree(master, pin)
            values = {input_pin: self.values[self.netlist.resolve(pins[input_pin])] for input_pin in used}
            self.values[current] = evaluate(tree, values)
            stack.pop()
        return self.values[net]

    def _leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return np.zeros(self.words, dtype=np.uint64)
        if net in ("1'b1", "1'h1"):
            return np.full(self.words, ALL_ONES, dtype=np.uint64)
        key = self.source_key(net)
        if key is None:
            driver = self.netlist.drivers.get(net)
            master = self.netlist.instances[driver[0]][0]
            if master.startswith('sg13g2_tiehi'):
                return np.full(self.words, ALL_ONES, dtype=np.uint64)
            if master.startswith('sg13g2_tielo'):
                return np.zeros(self.words, dtype=np.uint64)
            return None
        port = key[len('port:'):] if key.startswith('port:') else None
        if port in self.held:
            return np.full(self.words, ALL_ONES if self.held[port] else ALL_ZEROS, dtype=np.uint64)
        return source_words(key, self.words)

    def _tree(self, master, pin):
        if (master, pin) not in self.trees:
            function = self.cells[master]['outputs'][pin]
            if function is None:
                raise ValueError(f'{master}/{pin} has no function')
            tree = parse_function(function)
            used = sorted(set(re.findall(r'[A-Za-z_]\w*', function)))
            self.trees[(master, pin)] = (tree, used)
        return self.trees[(master, pin)]
