#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROLES = ("setup", "output_setup", "recovery", "hold", "output_hold", "removal")
# The summary's checks, each over the roles that the sessions keep apart
CHECKS = (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold")),
          ("recovery", ("recovery",)), ("removal", ("removal",)))
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
# Differences from the sign-off beyond the rounding of its report
SIGNOFF_TOLERANCE_NS = 0.001
MOVED_COUNT = 15


class SessionError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise SessionError(f"cannot read {path}: {error.strerror}")


# RESULT
# {role: (endpoints, violating, worst, total, endpoint, startpoint)}, with
# the files and period the session was given
def read_result(folder):
    path = Path(folder) / "result.tsv"
    if not path.exists():
        raise SessionError(f"{folder}: no result.tsv, the session is missing or did not finish")
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise SessionError(f"{path}: no closing 'end' line, the session did not finish")
    header = ("spef", "sdc", "core_period_ns")
    session = {}
    roles = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] in header and fields[0] not in session:
            session[fields[0]] = fields[1]
        elif fields == ["role", "endpoints", "violating", "worst_ns", "total_negative_ns", "endpoint", "startpoint"]:
            pass
        elif len(fields) == 7 and fields[0] in ROLES and fields[0] not in roles \
                and re.fullmatch(r"\d+", fields[1]) and re.fullmatch(r"\d+", fields[2]) \
                and (re.fullmatch(NUMBER, fields[3]) or fields[1:4] == ["0", "0", "-"]) \
                and re.fullmatch(NUMBER, fields[4]):
            worst = None if fields[3] == "-" else float(fields[3])
            roles[fields[0]] = (int(fields[1]), int(fields[2]), worst, float(fields[4]), fields[5], fields[6])
        else:
            raise SessionError(f"{path}:{number}: unparsed line: {line}")
    missing = [name for name in header + ROLES if name not in session and name not in roles]
    if missing:
        raise SessionError(f"{path}: no {', '.join(missing)} line")
    if not roles["setup"][0] or not roles["hold"][0]:
        raise SessionError(f"{path}: no setup or no hold endpoint was timed")
    return session, roles


# Slack of every endpoint, {role: {endpoint: (slack, startpoint)}}, held to
# the counts and worst slacks of the result
def read_endpoints(folder, roles):
    path = Path(folder) / "endpoints.tsv"
    lines = read_lines(path)
    if not lines or lines[0] != "role\tslack_ns\tendpoint\tstartpoint":
        raise SessionError(f"{path}: no header line")
    endpoints = {role: {} for role in ROLES}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ROLES or not re.fullmatch(NUMBER, fields[1]) \
                or fields[2] in endpoints[fields[0]]:
            raise SessionError(f"{path}:{number}: unparsed line: {line}")
        endpoints[fields[0]][fields[2]] = (float(fields[1]), fields[3])
    for role, (count, violating, worst, _, _, _) in roles.items():
        slacks = [slack for slack, _ in endpoints[role].values()]
        if len(slacks) != count or sum(slack < 0 for slack in slacks) != violating:
            raise SessionError(f"{path}: {len(slacks)} {role} endpoints, {sum(slack < 0 for slack in slacks)} "
                               f"violating, where the result gives {count} and {violating}")
        if slacks and abs(min(slacks) - worst) > 1e-6:
            raise SessionError(f"{path}: worst {role} slack {min(slacks):.6f}, where the result gives {worst:.6f}")
    return endpoints


# Drivers left without parasitics, from report_parasitic_annotation
def read_annotation(folder):
    path = Path(folder) / "annotation.rpt"
    lines = [line.strip() for line in read_lines(path) if line.strip()]
    drivers = {}
    kind = None
    for number, text in enumerate(lines, 1):
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", text)
        if match and match.group(2) not in drivers:
            kind = match.group(2)
            drivers[kind] = (int(match.group(1)), set())
        elif kind and re.fullmatch(r"\S+", text):
            drivers[kind][1].add(text)
        else:
            raise SessionError(f"{path}:{number}: unparsed line: {text}")
    if set(drivers) != {"unannotated", "partially unannotated"}:
        raise SessionError(f"{path}: no count of unannotated and partially unannotated drivers")
    for kind, (count, names) in drivers.items():
        if count != len(names):
            raise SessionError(f"{path}: {count} {kind} drivers counted, {len(names)} listed")
    return drivers["unannotated"][1] | drivers["partially unannotated"][1]


class Session:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.files, self.roles = read_result(folder)
        self.endpoints = read_endpoints(folder, self.roles)
        self.unannotated = read_annotation(folder)

    # Worst slack, endpoint, violating and endpoint count over some roles
    def worst(self, roles):
        timed = [role for role in roles if self.roles[role][0]]
        if not timed:
            return None
        role = min(timed, key=lambda name: self.roles[name][2])
        return (self.roles[role][2], self.roles[role][4], sum(self.roles[name][1] for name in roles),
                sum(self.roles[name][0] for name in roles))

    def failures(self):
        found = []
        for role in ROLES:
            count, violating, worst, total, endpoint, _ = self.roles[role]
            if count and worst < 0:
                found.append(f"{self.folder}: {role} slack {worst:.4f} ns at {endpoint}, "
                             f"{violating} violating endpoints, {total:.4f} ns in all")
        return found


def session_folders(root, grades, modes, corners):
    return [((grade, mode, corner), Path(root) / grade / mode / corner)
            for grade in grades for mode in modes for corner in corners]


def load(folder, failures):
    try:
        return Session(folder)
    except SessionError as error:
        failures.append(str(error))
        return None


def change(value, reference):
    return "" if value is None or reference is None else f"{value - reference:+9.4f}"


def figure(value):
    return "-" if value is None else f"{value:.4f}"


# SUMMARY
def summarize(args):
    failures = []
    rows = []
    moved = {}
    least = {}
    for key, folder in session_folders(args.sessions, args.grades, args.modes, args.corners):
        session = load(folder, failures)
        reference = load(Path(args.reference) / Path(*key), failures)
        if not session or not reference:
            continue
        failures += session.failures()
        extra = sorted(session.unannotated - reference.unannotated)
        if extra:
            failures.append(f"{folder}: {len(extra)} drivers without parasitics beyond the reference's, "
                            f"such as {extra[0]}")
        for role in ROLES:
            if set(session.endpoints[role]) != set(reference.endpoints[role]):
                failures.append(f"{folder}: the {role} endpoints differ from the reference's")
                continue
            for endpoint, (slack, _) in session.endpoints[role].items():
                before = reference.endpoints[role][endpoint][0]
                found = moved.get((role, endpoint))
                if found is None or slack - before < found[1] - found[0]:
                    moved[(role, endpoint)] = (before, slack, key)
                found = least.get((role, endpoint))
                if found is None or slack < found[1]:
                    least[(role, endpoint)] = (before, slack, key)
        for check, roles in CHECKS:
            filled = session.worst(roles)
            plain = reference.worst(roles)
            if filled is None and plain is None:
                continue
            rows.append((key, check, filled, plain))

    lines = [f"Whole-layout timing on {args.sessions} (parasitics of the filled layout) against "
             f"{args.reference} (the sign-off's extraction), slacks in ns", ""]
    header = (f"{'grade':15s} {'mode':11s} {'corner':16s} {'check':9s} {'endpoints':>9s} {'violating':>9s} "
              f"{'filled':>9s} {'reference':>9s} {'change':>9s}  worst endpoint with the fill")
    lines += [header, "-" * len(header)]
    for (grade, mode, corner), check, filled, plain in rows:
        slack, endpoint, violating, count = filled if filled else (None, "-", 0, 0)
        lines.append(f"{grade:15s} {mode:11s} {corner:16s} {check:9s} {count:9d} {violating:9d} "
                     f"{figure(slack):>9s} {figure(plain[0] if plain else None):>9s} "
                     f"{change(slack, plain[0] if plain else None):>9s}  {endpoint}")

    # Each endpoint once, in the session where it fell most, late and
    # early checks apart because the early ones move far less
    for side, roles in (("setup, output and recovery", ROLES[:3]), ("hold, output and removal", ROLES[3:])):
        changes = [slack - before for (role, _), (before, slack, _) in moved.items() if role in roles]
        lines += ["", f"Endpoints whose {side} slack fell most ({MOVED_COUNT}), in ns, each in the session "
                  f"where it fell most; the largest rise is {max(changes, default=0.0):+.4f} ns", ""]
        header = (f"{'grade':15s} {'mode':11s} {'corner':16s} {'check':12s} {'reference':>9s} {'filled':>9s} "
                  f"{'change':>9s}  endpoint")
        lines += [header, "-" * len(header)]
        largest = sorted(((key, value) for key, value in moved.items() if key[0] in roles),
                         key=lambda item: item[1][1] - item[1][0])[:MOVED_COUNT]
        for (role, endpoint), (before, slack, (grade, mode, corner)) in largest:
            lines.append(f"{grade:15s} {mode:11s} {corner:16s} {role:12s} {before:9.4f} {slack:9.4f} "
                         f"{slack - before:+9.4f}  {endpoint}")

    # Hold is set by clock skew, so the fill can make another endpoint the worst
    lines += ["", f"Endpoints with the least hold, output and removal slack with the fill ({MOVED_COUNT}), in ns, "
              f"each in the session where it is least", ""]
    lines += [header, "-" * len(header)]
    smallest = sorted(((key, value) for key, value in least.items() if key[0] in ROLES[3:]),
                      key=lambda item: item[1][1])[:MOVED_COUNT]
    for (role, endpoint), (before, slack, (grade, mode, corner)) in smallest:
        lines.append(f"{grade:15s} {mode:11s} {corner:16s} {role:12s} {before:9.4f} {slack:9.4f} "
                     f"{slack - before:+9.4f}  {endpoint}")

    lines.append("")
    sessions = len(args.grades) * len(args.modes) * len(args.corners)
    if failures:
        lines += [f"FAIL fill timing: {failure}" for failure in failures]
    else:
        setup = min((row for row in rows if row[1] == "setup"), key=lambda row: row[2][0])
        hold = min((row for row in rows if row[1] == "hold"), key=lambda row: row[2][0])
        lines.append(f"PASS fill timing: {sessions} sessions, worst setup {setup[2][0]:+.4f} ns "
                     f"({' '.join(setup[0])}), worst hold {hold[2][0]:+.4f} ns ({' '.join(hold[0])})")
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return not failures


# SIGN-OFF COMPARISON
# The sign-off's slack items read "VALUE ns (at least 0), START to END"
def signoff_items(path):
    try:
        report = json.loads(Path(path).read_text())
        items = report["checks"]["slack"]["items"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SessionError(f"{path}: no slack items or figures ({error})")
    found = {}
    for item in items:
        match = re.fullmatch(rf"({NUMBER}) ns \([^)]*\), (\S+) to (\S+)", item.get("text", ""))
        name = item.get("name", "")
        if name.split("/")[0] not in ROLES:
            continue
        if not match:
            raise SessionError(f"{path}: unparsed slack item {name}: {item.get('text')}")
        digits = match.group(1).split(".")[1] if "." in match.group(1) else ""
        found[name] = (float(match.group(1)), 0.5 * 10 ** -len(digits), match.group(3))
    return found, figures


def compare_signoff(args):
    failures = []
    rows = []
    for pair in args.reports:
        grade, _, path = pair.partition("=")
        try:
            items, figures = signoff_items(path)
        except SessionError as error:
            failures.append(str(error))
            continue
        for key, folder in session_folders(args.sessions, [grade], args.modes, args.corners):
            _, mode, corner = key
            session = load(folder, failures)
            if not session:
                continue
            for role in ROLES:
                count, _, worst, _, endpoint, _ = session.roles[role]
                name = f"{role}/{mode}/{corner}"
                if name not in items:
                    if count:
                        failures.append(f"{path}: no item {name}, where {count} endpoints were timed")
                    continue
                value, rounding, signoff_endpoint = items[name]
                if not count:
                    failures.append(f"{folder}: no {role} endpoint, where the sign-off has {name}")
                    continue
                rows.append(("item", grade, name, value, worst, rounding, signoff_endpoint, endpoint))
            for check, roles in CHECKS[:2]:
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    failures.append(f"{path}: no figure {name}")
                    continue
                worst = session.worst(roles)
                rows.append(("figure", grade, name, figures[name], worst[0], 5e-7, worst[1], worst[1]))

    lines = [f"Timing on the sign-off's extraction ({args.sessions}) against each grade's sign-off report, "
             f"slacks in ns", ""]
    header = f"{'grade':15s} {'item or figure':44s} {'sign-off':>10s} {'sessions':>10s} {'difference':>10s}  endpoint"
    lines += [header, "-" * len(header)]
    # Figures carry six decimals, items five significant digits
    largest = {"figure": (0.0, "-"), "item": (0.0, "-")}
    for kind, grade, name, value, worst, rounding, signoff_endpoint, endpoint in rows:
        difference = worst - value
        same = "same" if signoff_endpoint == endpoint else f"{endpoint}, sign-off {signoff_endpoint}"
        lines.append(f"{grade:15s} {name:44s} {value:10.6f} {worst:10.6f} {difference:+10.6f}  {same}")
        if abs(difference) > SIGNOFF_TOLERANCE_NS + rounding:
            failures.append(f"{grade} {name}: {worst:.6f} ns against the sign-off's {value:.6f} ns")
        beyond = abs(difference) if kind == "figure" else max(abs(difference) - rounding, 0.0)
        if beyond > largest[kind][0]:
            largest[kind] = (beyond, f"{grade} {name}")

    lines += ["", f"Largest difference from a figure: {largest['figure'][0] * 1e3:.3f} ps ({largest['figure'][1]})",
              f"Largest difference from an item beyond its rounding: {largest['item'][0] * 1e3:.3f} ps "
              f"({largest['item'][1]})"]
    if not rows:
        failures.append("nothing was compared")
    if failures:
        lines += [f"FAIL fill timing reference: {failure}" for failure in failures]
    else:
        lines.append(f"PASS fill timing reference: {len(rows)} slacks within {SIGNOFF_TOLERANCE_NS * 1e3:.0f} ps "
                     f"of the sign-off's, beyond its rounding")
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return not failures


# ONE SESSION
def check(args):
    failures = []
    session = load(args.folder, failures)
    if session:
        failures += session.failures()
        if args.reference:
            reference = load(args.reference, failures)
            if reference and session.unannotated - reference.unannotated:
                failures.append(f"{args.folder}: {len(session.unannotated - reference.unannotated)} drivers "
                                f"without parasitics beyond the reference's")
    for failure in failures:
        print(f"FAIL fill timing: {failure}")
    if not failures:
        setup = session.worst(CHECKS[0][1])
        hold = session.worst(CHECKS[1][1])
        print(f"PASS fill timing: {args.folder}: setup {setup[0]:+.4f} ns, hold {hold[0]:+.4f} ns")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("summary", help="sessions on the filled layout against the reference sessions")
    summary.add_argument("--sessions", required=True)
    summary.add_argument("--reference", required=True)
    signoff = commands.add_parser("signoff", help="reference sessions against the sign-off's reports")
    signoff.add_argument("--sessions", required=True)
    signoff.add_argument("--reports", nargs="+", required=True, help="GRADE=report.json")
    for command in (summary, signoff):
        command.add_argument("--grades", nargs="+", required=command is summary)
        command.add_argument("--modes", nargs="+", required=True)
        command.add_argument("--corners", nargs="+", required=True)
        command.add_argument("--output")
    one = commands.add_parser("check", help="one session folder")
    one.add_argument("folder")
    one.add_argument("--reference")
    args = parser.parse_args()
    passed = {"summary": summarize, "signoff": compare_signoff, "check": check}[args.command](args)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
