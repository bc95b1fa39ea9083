#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

# A value is written with two decimals, so a count that rounds to 0.00 mW
# needs no entry
TOLERANCE_MW = 0.01
ZERO_MW = 0.005


class CheckError(Exception):
    pass


# CONFIGURATION
# Included files add up, as the sign-off reads them, and none may set a
# key that another sets
def read_config(path, seen=None):
    seen = set() if seen is None else seen
    if path in seen:
        raise CheckError(f"{path} is included twice")
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")
    config = {"vars": {}, "macro_mw": {}, "modes": [], "design": None, "power_mode": None}
    includes = table.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(include, seen), include)
    power = table.get("power", {})
    own = {"vars": table.get("vars", {}), "macro_mw": power.get("macro_mw", {}), "modes": table.get("mode", []),
           "design": table.get("design"), "power_mode": power.get("mode")}
    merge(config, own, path)
    return config


def merge(config, other, path):
    for key in ("vars", "macro_mw"):
        for name, value in other[key].items():
            if name in config[key]:
                raise CheckError(f"{path} sets {key} {name} again")
            config[key][name] = value
    config["modes"] += other["modes"]
    for key in ("design", "power_mode"):
        if other[key] is not None:
            if config[key] is not None:
                raise CheckError(f"{path} sets {key} again")
            config[key] = other[key]


def substitute(text, names):
    def value(match):
        name = match.group(1) or match.group(2)
        if name in names:
            return str(names[name])
        if name in os.environ:
            return os.environ[name]
        raise CheckError(f"no value for ${name} in {text}")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", value, text)


def design_and_grade(path):
    config = read_config(path)
    if config["design"] is None:
        raise CheckError(f"{path} names no design file")
    design = os.path.normpath(substitute(config["design"], config["vars"]))
    if not config["modes"]:
        raise CheckError(f"{path} has no mode")
    name = config["power_mode"] or config["modes"][0].get("name")
    mode = next((m for m in config["modes"] if m.get("name") == name), None)
    if mode is None or "CORE_PERIOD" not in mode.get("vars", {}):
        raise CheckError(f"{path}: the power mode {name} gives no CORE_PERIOD")
    try:
        period = float(mode["vars"]["CORE_PERIOD"])
    except ValueError:
        raise CheckError(f"{path}: CORE_PERIOD {mode['vars']['CORE_PERIOD']} is no number")
    values = {}
    for macro, value in config["macro_mw"].items():
        if not isinstance(value, (int, float)):
            raise CheckError(f"{path}: macro_mw.{macro} is no number")
        values[macro] = float(value)
    return design, period, values


# COUNT
def read_count(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the count {path}: {error.strerror}")
    failed = re.findall(r"^FAIL .*$", text, re.M)
    if failed:
        raise CheckError(f"the count failed: {failed[0]}")
    if not re.search(r"^PASS macro access: ", text, re.M):
        raise CheckError(f"{path} has no PASS line of the count")
    head = re.findall(r"^design (\S+), peak window$", text, re.M)
    window = re.findall(r"^window \S+ to \S+ ns, \d+ edges at (\S+) ns,", text, re.M)
    if len(head) != 1 or len(window) != 1:
        raise CheckError(f"{path} names no single design file and period of a peak window")
    counted = {}
    for macro, value in re.findall(r"^FIGURE macro_mw (\S+) (\S+) over \d+ instances at \S+ ns$", text, re.M):
        if macro in counted:
            raise CheckError(f"{path} counts {macro} twice")
        counted[macro] = float(value)
    if not counted:
        raise CheckError(f"{path} has no FIGURE macro_mw line")
    return os.path.normpath(head[0]), float(window[0]), counted


# COMPARISON
def compare(config, count):
    design, period, values = design_and_grade(config)
    counted_design, counted_period, counted = read_count(count)
    if counted_design != design:
        raise CheckError(f"the configuration runs {design}, the count is of {counted_design}")
    if abs(counted_period - period) > 1e-6:
        raise CheckError(f"the configuration's grade is {period:g} ns, the count is at {counted_period:g} ns")
    problems = []
    figures = []
    for macro in sorted(set(values) | set(counted)):
        value, count_mw = values.get(macro), counted.get(macro)
        if count_mw is None:
            figures.append(f"{macro} {value:.2f}, not counted")
            problems.append(f"{macro} is no macro of {design}")
        elif value is None:
            figures.append(f"{macro} none, counted {count_mw:.4f}")
            if abs(count_mw) >= ZERO_MW:
                problems.append(f"{macro} has no value, {count_mw:.4f} counted")
        else:
            figures.append(f"{macro} {value:.2f}, counted {count_mw:.4f}")
            if abs(value - count_mw) > TOLERANCE_MW:
                problems.append(f"{macro} is {value:.2f}, {abs(value - count_mw):.4f} mW off the count")
    return f"on {design} at {period:g} ns: {'; '.join(figures)}", problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--count", help="output of the macro access count of the configuration's design file")
    parser.add_argument("--design-of", action="store_true", help="print the configuration's design file and stop")
    args = parser.parse_args()
    name = Path(args.config).stem
    try:
        if args.design_of:
            print(design_and_grade(args.config)[0])
            return
        if not args.count:
            raise CheckError("no count given")
        summary, problems = compare(args.config, args.count)
    except CheckError as error:
        print(f"FAIL macro_mw: {name}: {error}")
        sys.exit(1)
    if problems:
        print(f"FAIL macro_mw: {name} {summary} ({'; '.join(problems)})")
        sys.exit(1)
    print(f"PASS macro_mw: {name} {summary}")


if __name__ == "__main__":
    main()
