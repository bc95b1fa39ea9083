#!/usr/bin/env python3
import argparse
import re
import sys

TABLES = ("u_table_even", "u_table_odd", "u_coef_table")
MACRO_INSTANCE = "u_macro"
MAX_BUFFERS = 64
MAX_LOGIC_DEPTH = 4


class Failed(Exception):
    pass


# LIBERTY
def groups(text, keyword):
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in groups(text, "cell"):
            # The test_cell of a scan flop repeats the pins: keep the first
            main = body.split("test_cell", 1)[0]
            pins = {}
            functions = {}
            for pin, pin_body in groups(main, "pin"):
                direction = attribute(pin_body, "direction")
                if direction and pin not in pins:
                    pins[pin] = direction
                    function = attribute(pin_body, "function")
                    if function is not None:
                        functions[pin] = function.replace(" ", "")
            controls = []
            for _, ff_body in groups(main, "ff"):
                for kind in ("clear", "preset"):
                    expression = attribute(ff_body, kind)
                    if expression is not None:
                        controls.append(control_pin(name, expression))
            cells[name] = {"pins": pins, "functions": functions, "flop": bool(list(groups(main, "ff"))),
                           "controls": controls}
    if not cells:
        raise Failed("no Liberty cell was read")
    return cells


def control_pin(cell, expression):
    expression = expression.replace(" ", "")
    low = re.fullmatch(r"(?:!(\w+)|(\w+)')", expression)
    high = re.fullmatch(r"(\w+)", expression)
    if low:
        return (low.group(1) or low.group(2), "1")
    if high:
        return (high.group(1), "0")
    raise Failed(f"cannot read the asynchronous control '{expression}' of {cell}")


def repeater(cell):
    """Gives 1 for a buffer, -1 for an inverter, else 0."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["flop"]:
        return 0
    function = cell["functions"].get(outputs[0])
    if function == inputs[0]:
        return 1
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
        return -1
    return 0


def tie_value(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if len(outputs) == 1 and not inputs and cell["functions"].get(outputs[0]) in ("0", "1"):
        return cell["functions"][outputs[0]]
    return None


# LEF
def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                if not direction:
                    raise Failed(f"the LEF pin {name}/{pin} has no direction")
                pins[pin] = direction.group(1).lower()
            macros[name] = pins
    return macros


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.inputs = set()
        self.instances = {}
        self.aliases = {}
        stream = list(tokens(open(path).read()))
        self.parse(stream, top)

    def parse(self, stream, top):
        position = 0
        found = False
        while position < len(stream):
            kind, value = stream[position]
            if kind == "name" and value == "module":
                name = stream[position + 1][1]
                end = next(i for i in range(position, len(stream)) if stream[i] == ("name", "endmodule"))
                if name == top:
                    self.parse_module(stream[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise Failed(f"the netlist has no module {top}")

    def parse_module(self, stream):
        statements, current = [], []
        for token in stream:
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(head, statement[1:])
            elif head == "assign":
                equal = statement.index(("symbol", "="))
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                if len(left) != len(right):
                    raise Failed(f"an assignment of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif statement[0][0] == "name" and len(statement) > 2:
                self.instance(statement)
            else:
                raise Failed(f"cannot read the statement '{' '.join(v for _, v in statement[:8])}'")

    def declare(self, kind, statement):
        width = None
        if statement and statement[0] == ("symbol", "["):
            close = statement.index(("symbol", "]"))
            high, low = int(statement[1][1]), int(statement[3][1])
            width = (high, low)
            statement = statement[close + 1:]
        for token_kind, name in statement:
            if token_kind == "name":
                self.widths[name] = width
                if kind == "input":
                    self.inputs.update(self.expand(name))

    def expand(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def bits(self, expression):
        # One entry a bit, most significant first; constants stay as text
        result = []
        position = 0
        while position < len(expression):
            kind, value = expression[position]
            if kind == "symbol" and value in "{},":
                position += 1
            elif kind == "constant":
                size, digits = value.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits.lstrip("sS")[0].lower()]
                number = int(digits.lstrip("sS")[1:].replace("_", ""), base)
                result.extend(f"constant {(number >> i) & 1}" for i in reversed(range(int(size))))
                position += 1
            elif kind == "name":
                if position + 3 < len(expression) and expression[position + 1] == ("symbol", "[") \
                        and expression[position + 3] == ("symbol", "]"):
                    result.append(f"{value}[{expression[position + 2][1]}]")
                    position += 4
                else:
                    result.extend(self.expand(value))
                    position += 1
            else:
                raise Failed(f"cannot read the connection '{' '.join(v for _, v in expression[:8])}'")
        return result

    def instance(self, statement):
        master, name = statement[0][1], statement[1][1]
        if statement[2] != ("symbol", "("):
            raise Failed(f"cannot read the instance {name} of {master}")
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ("symbol", "."):
                pin = statement[position + 1][1]
                depth, start = 1, position + 3
                end = start
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[end][1], 0) if statement[end][0] == "symbol" else 0
                    end += 1
                pins[pin] = self.bits(statement[start:end - 1])
                position = end
            else:
                position += 1
        self.instances[name] = (master, pins)


# TRACE
class Tracer:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            if master in cells:
                directions = cells[master]["pins"]
            elif master in macros:
                directions = {}
                for pin, direction in macros[master].items():
                    directions[re.sub(r"\[\d+\]$", "", pin)] = direction
            else:
                raise Failed(f"no Liberty or LEF for the master {master} of {name}")
            for pin, nets in pins.items():
                if pin not in directions:
                    raise Failed(f"{master} has no pin {pin} (instance {name})")
                if directions[pin] == "output":
                    for index, net in enumerate(nets):
                        self.drive(net, (name, pin, len(nets) - 1 - index))
        for net in netlist.inputs:
            self.drive(net, ("port", net, 0))
        for target, source in netlist.aliases.items():
            self.drive(target, ("alias", source, 0))

    def drive(self, net, driver):
        if net.startswith("constant"):
            return
        if net in self.drivers:
            raise Failed(f"the net {net} has two drivers")
        self.drivers[net] = driver

    def source(self, net):
        """Follows repeaters back from a net; gives (kind, instance, repeaters)."""
        buffers = []
        polarity = 1
        for _ in range(MAX_BUFFERS):
            if net.startswith("constant"):
                return ("literal", net, buffers)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, buffers)
            instance, pin, _ = driver
            if instance == "port":
                return ("port", pin, buffers)
            if instance == "alias":
                net = pin
                continue
            master, pins = self.netlist.instances[instance]
            cell = self.cells.get(master)
            if cell is None:
                return ("macro", instance, buffers)
            # Repair rebuffers with inverters as well, so both count as repeaters
            if repeater(cell):
                polarity *= repeater(cell)
                buffers.append(instance)
                input_pin = next(p for p, d in cell["pins"].items() if d == "input")
                if input_pin not in pins:
                    return ("undriven", f"{instance}/{input_pin}", buffers)
                net = pins[input_pin][0]
                continue
            value = tie_value(cell)
            if value is not None:
                return (f"tie {value if polarity > 0 else 1 - int(value)}", instance, buffers)
            if cell["flop"]:
                return ("flop", instance, buffers)
            return ("logic", instance, buffers)
        raise Failed(f"more than {MAX_BUFFERS} buffers in a row behind {net}")

    def cone_fault(self, instance, depth=0):
        if depth > MAX_LOGIC_DEPTH:
            return f"more than {MAX_LOGIC_DEPTH} gates in a row behind {instance}"
        master, pins = self.netlist.instances[instance]
        for pin, direction in self.cells[master]["pins"].items():
            if direction != "input":
                continue
            if pin not in pins:
                return f"{instance}/{pin} is not connected"
            kind, origin, _ = self.source(pins[pin][0])
            if kind == "flop":
                fault = self.flop_fault(origin)
                if fault:
                    return f"gate {instance} reads flop {origin}, which has {fault}"
            elif kind == "logic":
                fault = self.cone_fault(origin, depth + 1)
                if fault:
                    return fault
            elif not kind.startswith("tie"):
                return f"gate {instance} reads {kind} {origin}"
        return None

    def flop_fault(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin, inactive in self.cells[master]["controls"]:
            if pin not in pins:
                return f"{pin} is not connected"
            kind, origin, _ = self.source(pins[pin][0])
            if kind != f"tie {inactive}":
                return f"{pin} comes from {kind} {origin}, not a tie at {inactive}"
        return None


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="batken_tpr")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells")
    parser.add_argument("--lef", nargs="+", required=True, help="macros")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        macros = read_macro_pins(args.lef)
        netlist = Netlist(args.netlist, args.top)
        tracer = Tracer(netlist, cells, macros)

        faults = []
        checked = flops = ties = logic = clocks = 0
        for table in TABLES:
            name = f"{table}.{MACRO_INSTANCE}"
            if name not in netlist.instances:
                name = f"{table}/{MACRO_INSTANCE}"
            if name not in netlist.instances:
                raise Failed(f"the netlist has no instance {table}.{MACRO_INSTANCE}")
            master, pins = netlist.instances[name]
            if master not in macros:
                raise Failed(f"no LEF for the macro {master}")
            buses = {}
            for pin, direction in macros[master].items():
                if direction == "input":
                    base = re.sub(r"\[\d+\]$", "", pin)
                    buses[base] = buses.get(base, 0) + 1
            for bus, width in sorted(buses.items()):
                # Clock pins take the clock tree, not data
                if bus.endswith("CLK"):
                    clocks += 1
                    continue
                nets = pins.get(bus)
                if nets is None or len(nets) != width:
                    faults.append(f"{name}/{bus}: {0 if nets is None else len(nets)} of {width} bits connected")
                    continue
                for index, net in enumerate(nets):
                    bit = f"{name}/{bus}[{width - 1 - index}]" if width > 1 else f"{name}/{bus}"
                    checked += 1
                    kind, origin, _ = tracer.source(net)
                    if kind == "flop":
                        flops += 1
                        fault = tracer.flop_fault(origin)
                        if fault:
                            faults.append(f"{bit}: flop {origin} has {fault}")
                    elif kind.startswith("tie"):
                        ties += 1
                    elif kind == "logic":
                        # The wrappers derive REN from MEN and WEN: a gate is allowed when
                        # every input of its cone is such a flop or a tie.
                        logic += 1
                        fault = tracer.cone_fault(origin)
                        if fault:
                            faults.append(f"{bit}: {fault}")
                    else:
                        faults.append(f"{bit}: driven by {kind} {origin}")
    except (Failed, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL table inputs: could not run: {error}")
        sys.exit(1)

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    print(f"{'PASS' if not faults else 'FAIL'} table inputs: {len(faults)} faults in {checked} input bits of "
          f"{len(TABLES)} table macros ({flops} from flops without reset, {ties} from tie cells, "
          f"{logic} from gates on such flops, {clocks} clock pins left out)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
