#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from collections import Counter

from table_inputs import Failed, Netlist, read_liberty, repeater


# NETLIST GRAPH
class Clocks:
    def __init__(self, netlist, cells, gate):
        self.netlist = netlist
        self.cells = cells
        self.gate = gate
        self.drivers = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if cell["pins"].get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)

    def source(self, net):
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
        return net

    def trace(self, net):
        """Follows a net back through buffers, inverters and clock gates.
        Gives the net where the trace stops and the gates passed."""
        gates = []
        seen = set()
        net = self.source(net)
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, pin = self.drivers[net]
            master, pins = self.netlist.instances[name]
            if master == self.gate and pin == "GCLK":
                gates.append(name)
                net = self.source(pins["CLK"][0])
            elif repeater(self.cells[master]):
                inputs = [p for p, d in self.cells[master]["pins"].items() if d == "input"]
                net = self.source(pins[inputs[0]][0])
            else:
                break
        return net, gates


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Counts clock gates and the flops behind them in a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="batken_tpr")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--rtl-gates", default="*clock_gate.u_cell",
                        help="instance names of the gates that the RTL instantiates")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk", "tck"])
    parser.add_argument("--spares", default="spare_*",
                        help="instance names of spare cells, whose flops have their clocks tied off")
    parser.add_argument("--taken", help="file with the spares that a change took and that are counted as flops")
    parser.add_argument("--scan-enable",
                        help="after scan: every gate, the RTL's and the inferred, takes SCE from this port")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        if args.gate not in cells:
            raise Failed(f"the Liberty has no cell {args.gate}")
        netlist = Netlist(args.netlist, args.top)
        graph = Clocks(netlist, cells, args.gate)
        faults = []

        gates = {name: pins for name, (master, pins) in netlist.instances.items() if master == args.gate}
        rtl = {name for name in gates if fnmatch.fnmatchcase(name, args.rtl_gates)}
        if not rtl:
            raise Failed(f"no gate matches {args.rtl_gates}")

        for name, pins in sorted(gates.items()):
            root, _ = graph.trace(pins["CLK"][0])
            if root not in args.clocks:
                faults.append(f"gate {name} is clocked from {root}, not a clock port")

        # With test_mode at 1 and scan_en at 0 a gate whose SCE also follows
        # test_mode would load its registers in every cycle
        if args.scan_enable:
            for name, pins in sorted(gates.items()):
                source, _ = graph.trace(pins["SCE"][0])
                if source != args.scan_enable:
                    faults.append(f"gate {name} takes SCE from {source}, not {args.scan_enable}")

        taken = set()
        if args.taken:
            taken = {line.strip() for line in open(args.taken) if line.strip()}
        spares = 0
        flops = Counter()
        behind = Counter()
        behind_inferred = Counter()
        loads = Counter()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or not cell["flop"] or "CLK" not in pins:
                continue
            if fnmatch.fnmatchcase(name, args.spares) and name not in taken:
                spares += 1
                continue
            root, passed = graph.trace(pins["CLK"][0])
            if root not in args.clocks:
                faults.append(f"flop {name} is clocked from {root}, not a clock port")
                continue
            flops[root] += 1
            if passed:
                behind[root] += 1
                loads[passed[0]] += 1
            if any(gate not in rtl for gate in passed):
                behind_inferred[root] += 1

        idle = sorted(name for name in gates if loads[name] == 0
                      and not any(graph.trace(pins["CLK"][0])[1][:1] == [name]
                                  for pins in gates.values()))
        for name in idle:
            faults.append(f"gate {name} clocks no flop")
    except (Failed, OSError, KeyError, IndexError) as error:
        print(f"FAIL clock gates: {error}")
        return 1

    inferred = [name for name in gates if name not in rtl]
    print(f"{'Clock':<10} {'Flops':>6} {'Gated':>6} {'Inferred':>9}")
    for clock in args.clocks:
        print(f"{clock:<10} {flops[clock]:>6} {behind[clock]:>6} {behind_inferred[clock]:>9}")
    print(f"{'total':<10} {sum(flops.values()):>6} {sum(behind.values()):>6} {sum(behind_inferred.values()):>9}")
    sizes = sorted(loads[name] for name in inferred)
    print(f"gates: {len(rtl)} from the RTL, {len(inferred)} inferred; {spares} spare flops left out")
    if sizes:
        print(f"flops behind an inferred gate: {sizes[0]} to {sizes[-1]}, {sum(sizes)} in all")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL clock gates: {len(faults)} faults")
        return 1
    print(f"PASS clock gates: {len(gates)} gates, {sum(behind.values())} of {sum(flops.values())} flops behind one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
