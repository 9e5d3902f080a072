#!/usr/bin/env python3
# ============================================================================
# check_grade.py  A grade's core_clk period against its descriptions
# ============================================================================

import argparse
import json
import re
import shlex
import sys
import tomllib


# Grade constraints: comments and the one period line, nothing else
def grade_period(path):
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text == "" or text.startswith("#"):
                continue
            found = re.fullmatch(r"set ::core_clk_period ([0-9]+(?:\.[0-9]+)?)", text)
            if found is None or period is not None:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            period = float(found.group(1))
    if period is None:
        raise ValueError(f"{path} sets no core_clk_period")
    return period


def main():
    parser = argparse.ArgumentParser(description="Checks one speed grade's core_clk period.")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--sdc", required=True, help="the grade's constraints file")
    parser.add_argument("--design", required=True, help="the grade's design description")
    parser.add_argument("--signoff", required=True, help="the sign-off configuration")
    parser.add_argument("--signoff-args", default="", help="the grade's sign-off arguments")
    args = parser.parse_args()

    misses = []
    period = grade_period(args.sdc)

    # Design description: core_clk period and target, and the flow's files
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise ValueError(f"{args.design} has {len(clocks)} core_clk entries, not one")
    for key in ("period_ns", "target_ns"):
        value = clocks[0][key] * 1000.0
        if abs(value - period) > 1e-6:
            misses.append(f"{args.design} core_clk {key} is {value:.4f} ps, {args.sdc} gives {period:.4f} ps")
    flow_sdc = design["flow"]["sdc"]
    if not flow_sdc or flow_sdc[0] != args.sdc:
        misses.append(f"{args.design} flow sdc list {flow_sdc} does not begin with {args.sdc}")

    # Sign-off: the variables that this grade's call gives, or else the
    # configuration's defaults, and each mode's list of constraints
    with open(args.signoff, "rb") as handle:
        configuration = tomllib.load(handle)
    variables = dict(configuration.get("vars", {}))
    words = shlex.split(args.signoff_args)
    for index, word in enumerate(words):
        if word == "-D":
            if index + 1 >= len(words) or "=" not in words[index + 1]:
                raise ValueError(f"unparsed sign-off arguments: {args.signoff_args}")
            key, value = words[index + 1].split("=", 1)
            variables[key] = value
    for key, expected in (("grade", args.grade), ("design", args.design)):
        if variables.get(key) != expected:
            misses.append(f"sign-off takes {key} = {variables.get(key)!r}, not {expected!r}")
    modes = configuration.get("mode", [])
    if not modes:
        misses.append(f"{args.signoff} has no mode")
    for mode in modes:
        files = [re.sub(r"\$grade\b", variables.get("grade", ""), path) for path in mode.get("sdc", [])]
        if not files or files[0] != args.sdc:
            misses.append(f"sign-off mode {mode.get('name')} reads {files}, not {args.sdc} first")

    for miss in misses:
        print(f"MISS grade {args.grade}: {miss}")
    verdict = "FAIL" if misses else "PASS"
    print(f"grade {args.grade}: core_clk {period} ps in {args.sdc}, {args.design} and sign-off: {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"check_grade: could not check: {error}", file=sys.stderr)
        sys.exit(1)
