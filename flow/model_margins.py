#!/usr/bin/env python3
import argparse
import re
import sys


class Failed(Exception):
    pass


# CONSTRAINTS
def read_margins(path):
    """Clock of each source port, uncertainty of each clock, and one early and one late derate."""
    clocks, uncertainty, derates = {}, {}, {"early": set(), "late": set()}
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line)
            ports = re.search(r"\[get_ports \{?([^}\]]+)\}?\]", line)
            if not (name and ports):
                raise Failed(f"{path}:{number}: a clock without a name or a source port")
            for port in ports.group(1).split():
                if port in clocks:
                    raise Failed(f"{path}:{number}: {port} is the source of two clocks")
                clocks[port] = name.group(1)
        elif line.startswith("set_clock_uncertainty"):
            match = re.fullmatch(r"set_clock_uncertainty((?: -setup| -hold)*) (\S+) (?:\[get_clocks )?\{?(\w+)\}?\]?",
                                 line)
            if not match:
                raise Failed(f"{path}:{number}: cannot apply '{line}' to a model")
            for side in match.group(1).split() or ["-setup", "-hold"]:
                uncertainty[(match.group(3), side[1:])] = float(match.group(2))
        elif line.startswith("set_timing_derate"):
            match = re.fullmatch(r"set_timing_derate -(early|late)((?: -cell_delay| -net_delay)*) (\S+)", line)
            if not match:
                raise Failed(f"{path}:{number}: cannot apply '{line}' to a model")
            derates[match.group(1)].add(float(match.group(3)))
    for side, factors in derates.items():
        # One factor must stand for cells and nets alike, since the model has
        # lost which part of an arc is which
        if len(factors) != 1:
            raise Failed(f"{path}: {len(factors)} {side} derates, not one for cells and nets")
    if not clocks:
        raise Failed(f"{path} creates no clock on a port")
    return clocks, uncertainty, {side: factors.pop() for side, factors in derates.items()}


# LIBERTY
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();]|[^\s{}();"]+', re.S)


def groups(text, name):
    """Span of every group called name, with the span of its body."""
    spans = []
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % re.escape(name), text):
        depth, position = 1, match.end()
        for token in TOKEN.finditer(text, position):
            if token.group() == "{":
                depth += 1
            elif token.group() == "}":
                depth -= 1
                if depth == 0:
                    spans.append((match.start(), match.end(), token.start()))
                    break
        else:
            raise Failed(f"a {name} group does not end")
    return spans


def own_attribute(body, name):
    """A simple attribute of the group itself, not of one nested in it."""
    outer = body
    while True:
        inner = re.sub(r"\([^()]*\)\s*\{[^{}]*\}", "", outer)
        if inner == outer:
            break
        outer = inner
    value = re.search(r"\b%s\s*:\s*\"?([^;\"]*)\"?\s*;" % re.escape(name), outer)
    return value.group(1).strip() if value else None


def scale_values(body, kinds, factor, offset):
    """Apply value * factor + offset to the values of each table in kinds."""
    count = 0

    def table(match):
        nonlocal count
        count += 1
        values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group()) * factor + offset:.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{[^{}]*?\bvalues\s*\()([^)]*)(\))" % "|".join(kinds)
    return re.sub(pattern, table, body), count


CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup",
          "recovery_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
          "removal_rising": "hold", "removal_falling": "hold"}
EDGES = ("rising_edge", "falling_edge")
# Pulse width and period checks already carry the derates, and the insertion
# delays stay nominal, because the chip's tree balances against them
UNCHANGED = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


def apply_margins(text, clocks, uncertainty, derates):
    counts = {"check": 0, "late": 0, "early": 0}
    edits = []
    for _, body_start, end in groups(text, "timing"):
        body = text[body_start:end]
        kind = own_attribute(body, "timing_type")
        related = own_attribute(body, "related_pin")
        if kind in UNCHANGED:
            continue
        if kind not in CHECKS and kind not in EDGES:
            raise Failed(f"an arc of type {kind} is not handled")
        if related not in clocks:
            raise Failed(f"an arc of type {kind} is related to {related}, which is no clock source")
        clock = clocks[related]
        if kind in CHECKS:
            side = CHECKS[kind]
            if (clock, side) not in uncertainty:
                raise Failed(f"no {side} uncertainty of {clock}")
            body, count = scale_values(body, ("rise_constraint", "fall_constraint"), 1.0, uncertainty[(clock, side)])
            counts["check"] += 1
        else:
            # The early arc of an output is the group with an sdf_cond
            early = own_attribute(body, "sdf_cond") is not None
            side = "hold" if early else "setup"
            if (clock, side) not in uncertainty:
                raise Failed(f"no {side} uncertainty of {clock}")
            factor = derates["early" if early else "late"]
            offset = -uncertainty[(clock, side)] if early else uncertainty[(clock, side)]
            body, count = scale_values(body, ("cell_rise", "cell_fall"), factor, offset)
            counts["early" if early else "late"] += 1
        if count == 0:
            raise Failed(f"an arc of type {kind} from {related} has no table")
        edits.append((body_start, end, body))

    if counts["early"] != counts["late"]:
        raise Failed(f"{counts['late']} late and {counts['early']} early clock-to-output arcs, not as many of each")
    for body_start, end, body in reversed(edits):
        text = text[:body_start] + body + text[end:]
    return text, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="constraints that the model was timed with")
    parser.add_argument("--liberty", required=True, help="model as written, without margins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        clocks, uncertainty, derates = read_margins(args.sdc)
        text = open(args.liberty).read()
        text, counts = apply_margins(text, clocks, uncertainty, derates)
        note = (f"OCV derates {derates['late']:g} late and {derates['early']:g} early, and the clock "
                f"uncertainty of each clock, are in every check and clock-to-output arc")
        text, found = re.subn(r'^(\s*comment\s*:\s*)"[^"]*"\s*;', lambda match: f'{match.group(1)}"{note}";',
                              text, count=1, flags=re.M)
        if not found:
            raise Failed(f"{args.liberty} has no library comment to record the margins in")
        with open(args.output, "w") as out:
            out.write(text)
    except (Failed, OSError, ValueError) as error:
        print(f"model margins: {error}")
        sys.exit(1)
    print(f"model margins: {counts['check']} check arcs and {counts['late']} late and {counts['early']} early "
          f"clock-to-output arcs of {args.liberty}, derates {derates['late']:g} and {derates['early']:g}")


if __name__ == "__main__":
    main()
