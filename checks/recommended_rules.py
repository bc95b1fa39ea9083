#!/usr/bin/env python3
"""The kit's recommended DRC rules on a GDS.

The kit's KLayout deck runs some rules only when its recommended switch is
on (blocks under 'if RECOMMENDED'). The sign-off's DRC reports none of them,
so this check finds them in the kit's rule decks, runs the tables that hold
them with the kit's run_drc.py, and fails on any marker of such a rule.
Markers of the tables' other rules are printed and left to the sign-off.

The deck's form of TM2.bR reports nothing between two TopMetal2 lines that
are both wider than 5 um, so an own script (--own-deck) checks that rule as
the kit states it, and its markers count too.
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


class Failed(Exception):
    pass


OUTPUT = re.compile(r"""\.output\(\s*(['"])(.+?)\1""")


def recommended_rules(drc_dir):
    """Map each table that holds recommended rules to their name patterns."""
    tables = {}
    decks = sorted((drc_dir / "rule_decks").glob("*/*.drc"))
    if not decks:
        raise Failed(f"no rule deck under {drc_dir / 'rule_decks'}")
    for deck in decks:
        parts = deck.stem.split("_")
        table = "_".join(parts[2:]) if len(parts) >= 3 else deck.stem
        block_indent = None
        for line in deck.read_text().splitlines():
            indent = len(line) - len(line.lstrip())
            if block_indent is None:
                if re.match(r"\s*if RECOMMENDED\s*$", line):
                    block_indent = indent
                continue
            if indent == block_indent and line.strip() == "end":
                block_indent = None
                continue
            for match in OUTPUT.finditer(line):
                # An interpolated part of a name (#{...}) may be anything
                pattern = "".join(re.escape(piece) if i % 2 == 0 else ".+"
                                  for i, piece in enumerate(re.split(r"#\{(.*?)\}", match.group(2))))
                tables.setdefault(table, []).append((match.group(2), re.compile(pattern + r"$")))
        if block_indent is not None:
            raise Failed(f"{deck}: an 'if RECOMMENDED' block has no end")
    if not tables:
        raise Failed(f"no recommended rule found in the decks under {drc_dir}")
    return tables


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failed(f"cannot read {path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise Failed(f"{path} has no categories or items")
    markers = {}
    for item in root.find("items"):
        name = (item.findtext("category") or "").strip("'")
        if not name:
            raise Failed(f"{path}: an item has no category")
        values = [value.text or "" for value in item.iter("value")]
        markers.setdefault(name, []).append(values)
    return markers


def centre(values):
    """The centre of a marker's points, in um, or None."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", " ".join(values))]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def places(found):
    """The markers' centres from south to north, west to east."""
    points = sorted(point for point in map(centre, found) if point)
    points.sort(key=lambda point: (point[1], point[0]))
    return [f"({x:.2f}, {y:.2f})" for x, y in points] + ["(no place)"] * (len(found) - len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc-dir", required=True, type=Path, help="the kit's KLayout DRC folder")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--topcell")
    parser.add_argument("--run-dir", type=Path)
    parser.add_argument("--mp", type=int, default=1)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--own-deck", type=Path, help="a KLayout script run beside the kit's tables")
    parser.add_argument("--report", type=Path, nargs="*",
                        help="judge these result databases of the kit's tables and run nothing")
    parser.add_argument("--own-report", type=Path, nargs="*", default=[],
                        help="with --report: result databases of the own deck")
    parser.add_argument("--list", action="store_true", help="print the recommended rules and run nothing")
    args = parser.parse_args()
    try:
        tables = recommended_rules(args.drc_dir)
        names = [(table, name, pattern) for table, rules in sorted(tables.items()) for name, pattern in rules]
        if args.list:
            for table, name, _ in names:
                print(f"{table}: {name}")
            return 0
        if args.report:
            reports, own_reports = args.report, args.own_report
        else:
            own_reports = []
            if not (args.gds and args.topcell and args.run_dir):
                raise Failed("--gds, --topcell and --run-dir are needed to run the deck")
            if not args.gds.is_file():
                raise Failed(f"no GDS at {args.gds}")
            args.run_dir.mkdir(parents=True, exist_ok=True)
            for old in args.run_dir.glob("*.lyrdb"):
                old.unlink()
            command = [args.python, str(args.drc_dir / "run_drc.py"), f"--path={args.gds.resolve()}",
                       f"--topcell={args.topcell}", f"--run_dir={args.run_dir.resolve()}", f"--mp={args.mp}"]
            command += [f"--table={table}" for table in sorted(tables)]
            print(" ".join(command))
            with open(args.run_dir / "run_drc.log", "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                raise Failed(f"the kit's run_drc.py exited {result.returncode} (log {args.run_dir / 'run_drc.log'})")
            reports = sorted(args.run_dir.glob("*.lyrdb"))
            if not reports:
                raise Failed(f"the kit's run_drc.py wrote no result database in {args.run_dir}")
            if args.own_deck:
                own = args.run_dir / "own" / "own.lyrdb"
                own.parent.mkdir(exist_ok=True)
                if own.exists():
                    own.unlink()
                command = ["klayout", "-b", "-r", str(args.own_deck.resolve()), "-rd", f"input={args.gds.resolve()}",
                           "-rd", f"topcell={args.topcell}", "-rd", f"report={own.resolve()}"]
                print(" ".join(command))
                with open(own.parent / "own.log", "w") as log:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
                if result.returncode != 0 or not own.exists():
                    raise Failed(f"the own deck {args.own_deck} exited {result.returncode} (log {own.parent / 'own.log'})")
                own_reports = [own]
        judged = {}
        for report in reports:
            for name, found in sorted(read_report(report).items()):
                if any(pattern.match(name) for _, _, pattern in names):
                    judged.setdefault(f"kit deck {name}", []).extend(found)
                else:
                    print(f"  not judged here (a rule the sign-off runs): {name}: {len(found)} markers")
        for report in own_reports:
            for name, found in sorted(read_report(report).items()):
                judged.setdefault(f"own deck {name}", []).extend(found)
        total = sum(len(found) for found in judged.values())
        rules = ", ".join(name for _, name, _ in names)
        for name, found in judged.items():
            more = f" and {len(found) - 3} more" if len(found) > 3 else ""
            print(f"  {name}: {len(found)} markers at {', '.join(places(found)[:3])}{more}")
        own = " and the own deck's TM2.bR" if own_reports else ""
        if total:
            print(f"FAIL recommended rules: {total} markers ({', '.join(f'{name} {len(found)}' for name, found in judged.items())}); "
                  f"judged: the kit's {rules}{own}")
            return 1
        print(f"PASS recommended rules: 0 markers of the kit's {rules} in tables {', '.join(sorted(tables))}{own}")
        return 0
    except Failed as error:
        print(f"FAIL recommended rules: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
