#!/usr/bin/env python3
# ============================================================================
# budgets.py  Flat outside shares of the lane's port groups against its budgets
# ============================================================================
"""Flat outside shares of the lane's port groups against its budgets."""

import argparse
import fnmatch
import re
import sys

# Port groups of scripts/timing/flat.tcl, each with a port of every pattern.
# A group's budget is the tightest of its ports' budgets.
GROUPS = {
    "in_":        ["in_valid", "in_data[0]"],
    "cal_":       ["cal_data[0]"],
    "vtx_":       ["vtx_load", "vtx_data[0]"],
    "cfg_":       ["cfg_d_min"],
    "out_":       ["out_valid"],
    "rst_core_n": ["rst_core_n"],
    "scan_in":    ["scan_en", "scan_in[0]"],
    "scan_out":   ["scan_out[0]"],
    "test_mode":  ["test_mode"],
}
OUTPUTS = {"out_", "scan_out"}

# Rows that may read untimed, by (group, mode, check), with the reason. Any
# other untimed row, missing row or unparsed line fails.
UNTIMED = {
    ("test_mode", "func", "setup"):  "held by case analysis in both modes",
    ("test_mode", "func", "hold"):   "held by case analysis in both modes",
    ("test_mode", "shift", "setup"): "held by case analysis in both modes",
    ("test_mode", "shift", "hold"):  "held by case analysis in both modes",
    ("rst_core_n", "shift", "hold"): "shift mode bypasses the reset synchronizer; "
                                     "the top's rst_core_n port has no hold relation",
}

DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+([0-9.]+)\s+"
                   r"\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
ROW = re.compile(r"^(func|shift)\s+(slow|fast)\s+(setup|hold)\s+(\S+)\s+"
                 r"(?:(untimed)|(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+|)\s*(-?[0-9.]+|)\s+(\S+))\s*$")


def read_budgets(path):
    """Port patterns with their direction and (min, max) budgets."""
    budgets = []
    errors = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(line)
        if not match:
            errors.append(f"{path}:{number}: unparsed delay command: {line}")
            continue
        direction, side, value, ports = match.groups()
        for pattern in ports.strip("{}").split():
            budgets.append((pattern, direction, side, float(value)))
    return budgets, errors


def port_match(port, pattern):
    """SDC port pattern: * and ? are wild, brackets are a bus index."""
    literal = "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern)
    return fnmatch.fnmatchcase(port, literal)


def group_budget(budgets, group, side):
    """Tightest budget of the group's ports on one side, or None."""
    direction = "output" if group in OUTPUTS else "input"
    values = []
    for port in GROUPS[group]:
        found = [value for pattern, kind, where, value in budgets
                 if kind == direction and where == side and port_match(port, pattern)]
        if not found:
            return None
        values.append(found[-1])
    return min(values) if side == "max" else max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("table")
    args = parser.parse_args()

    budgets, failures = read_budgets(args.sdc)
    seen = set()
    for number, line in enumerate(open(args.table), 1):
        if not line.strip() or line.startswith(("#", "mode ")):
            continue
        match = ROW.match(line.rstrip("\n"))
        if not match:
            failures.append(f"{args.table}:{number}: unparsed row: {line.rstrip()}")
            continue
        mode, corner, check, group, untimed = match.group(1, 2, 3, 4, 5)
        if group == "inside":
            continue
        if group not in GROUPS:
            failures.append(f"{args.table}:{number}: unknown group {group}")
            continue
        seen.add((group, mode, check))
        if untimed:
            reason = UNTIMED.get((group, mode, check))
            if reason:
                print(f"UNTIMED {mode:5s} {corner:4s} {check:5s} {group:10s} {reason}")
            else:
                failures.append(f"{mode} {corner} {check} {group}: untimed")
            continue
        outside = match.group(10)
        if outside == "":
            failures.append(f"{args.table}:{number}: no outside share for {group}")
            continue
        outside = float(outside)
        side = "max" if check == "setup" else "min"
        budget = group_budget(budgets, group, side)
        if budget is None:
            failures.append(f"{mode} {corner} {check} {group}: no -{side} budget in {args.sdc}")
            continue
        fits = outside <= budget if side == "max" else outside >= budget
        verdict = "PASS" if fits else "FAIL"
        print(f"BUDGET  {mode:5s} {corner:4s} {check:5s} {group:10s} outside {outside:7.3f} "
              f"budget {'<=' if side == 'max' else '>='} {budget:5.2f}  {verdict}")
        if not fits:
            failures.append(f"{mode} {corner} {check} {group}: outside share {outside:.3f} ns "
                            f"against a budget of {budget:.2f} ns ({match.group(11)})")

    for group in GROUPS:
        for mode in ("func", "shift"):
            for check in ("setup", "hold"):
                if (group, mode, check) not in seen:
                    failures.append(f"{mode} {check} {group}: no row in {args.table}")

    for failure in failures:
        print(f"FAIL    {failure}")
    print(f"BUDGETS {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
