#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts a net as protected when a diode lies anywhere
# on it, even one that only a higher metal joins. The strict copy drops that
# credit: a net's ratio counts unless a diode of more than 0.16 um2 is on the
# layer being judged, and no net is taken as protected as a whole.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class Failed(Exception):
    pass


def write_deck(kit_deck, output, script_dir):
    text = open(kit_deck).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count != 1:
            raise Failed(f"{kit_deck}: '{pattern}' found {count} times, expected once")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{script_dir}'", text, flags=re.M)
    if count != 1:
        raise Failed(f"{kit_deck}: script_dir set {count} times, expected once")
    open(output, "w").write(text)
    print(f"wrote {output}")


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failed(f"cannot read {path}: {error}")
    rules = root.find("categories")
    categories = [category.findtext("name") for category in (rules.iter("category") if rules is not None else [])]
    if not any(name.startswith("Ant.") for name in categories):
        raise Failed(f"{path} has no antenna rule, so the deck did not run")
    markers = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        values = [value.text for value in item.iter("value")]
        markers.setdefault(name, []).append(values)
    return categories, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-deck")
    parser.add_argument("--write-deck")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        if args.write_deck:
            write_deck(args.kit_deck, args.write_deck, re.sub(r"/[^/]*$", "", args.kit_deck))
            return 0
        categories, markers = read_report(args.report)
        for name, found in sorted(markers.items()):
            print(f"  {name}: {len(found)} markers, first {found[0][:2]}")
        total = sum(len(found) for found in markers.values())
        if total:
            print(f"FAIL strict antenna: {total} markers in {len(markers)} of {len(categories)} rules")
            return 1
        print(f"PASS strict antenna: 0 markers in {len(categories)} rules")
        return 0
    except Failed as error:
        print(f"FAIL strict antenna: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
