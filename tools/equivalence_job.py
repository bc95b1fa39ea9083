#!/usr/bin/env python3
import argparse
import os
import re
import sys


def without_ports(text, design, ports):
    """The netlist with the named outputs turned into inner wires."""
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(design), text, re.S)
    if not header:
        sys.exit("equivalence_job: no module %s in the netlist" % design)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("equivalence_job: the netlist has no port %s" % ", ".join(missing))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("equivalence_job: no output declaration of %s" % port)
    return text


def needed_keys(hints):
    """Keys that the synthesis hints ask the job for."""
    keys = {}
    path = os.path.join(hints, "hints.lec")
    for line in open(path):
        match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
        if match:
            keys[match.group(1)] = match.group(2)
    return keys


def unknowns(findings):
    """Kinds of the reference's findings under which an x of the RTL may take any value."""
    kinds = {"x", "undriven", "full_case", "parallel_case"}
    found = set()
    for line in open(findings):
        words = line.split()
        if words and words[0] in kinds:
            found.add(words[0])
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    netlist = os.path.join("in", "netlist.v")
    with open(os.path.join(args.folder, netlist), "w") as out:
        out.write(without_ports(open(args.netlist).read(), args.design, args.remove_port))

    reference = os.path.join("in", "reference.v")
    boxes = reference + ".boxes"
    keys = needed_keys(os.path.join(args.folder, args.hints))
    # A read past the end of an array is x in the RTL and any value in gates
    golden_x = "dont_care" if unknowns(args.findings) else "free"
    lines = [
        "input_paths:",
        "  - ['%s', '%s']" % (reference, boxes),
        "  - ['%s', '%s']" % (netlist, boxes),
        "verilog_design1_top: '%s'" % args.design,
        "verilog_design2_top: '%s'" % args.design,
        "liberty_files: [%s]" % ", ".join("'%s'" % lib for lib in args.libs),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(args.clocks),
        # Three clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: 0" % name for name in args.hold),
        # Resets are active low and held through both synchronizer stages
        "reset: {%s}" % ", ".join("%s: 0" % name for name in args.resets),
        "reset_cycles: %d" % args.reset_cycles,
        "hints: ['%s']" % args.hints,
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    lines += ["%s: %s" % item for item in sorted(keys.items())]
    with open(os.path.join(args.folder, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
