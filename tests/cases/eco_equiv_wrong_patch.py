#!/usr/bin/env python3
# ============================================================================
# eco_equiv_wrong_patch.py  Counter restart ECO wired wrongly in a netlist
# ============================================================================

# Writes a copy of a patched top netlist with one restart cell miswired, which
# the equivalence check against the patched RTL must catch:
#   clear  the cell of counter 3 bit 1 takes counter 4's clear
#   event  the cell of counter 0 bit 0 takes the event before its register

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["clear", "event"])
parser.add_argument("netlist", help="patched netlist")
parser.add_argument("output", help="netlist with one restart cell miswired")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

cell_pattern = re.compile(r"^ sky130_fd_sc_hd__a21o_1 (\S+) \((.*?)\);\n", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")


# The restart cell whose output feeds the D pin of the given counter bit
def restart_cell(bit):
    for match in cell_pattern.finditer(text):
        pins = {name: net.strip() for name, net in pin_pattern.findall(match.group(2))}
        load = re.search(r"^ sky130_fd_sc_hd__\w+ (\S+)\s+\(\.D\(" + re.escape(pins.get("X", "")) + r"\)", text, re.M)
        if load and load.group(1).startswith(f"\\u_config.counter_q[{bit}]"):
            return match, pins
    sys.exit(f"no restart cell feeds counter bit {bit} in {args.netlist}")


def rewire(match, pin, net):
    global text
    old = match.group(0)
    new = re.sub(r"\." + pin + r"\([^()]*?\)", f".{pin}({net} )", old, count=1)
    text = text.replace(old, new, 1)


if args.mode == "clear":
    cell, pins = restart_cell(49)
    other, other_pins = restart_cell(65)
    rewire(cell, "A1", other_pins["A1"])
else:
    cell, pins = restart_cell(0)
    register = re.search(r"^ sky130_fd_sc_hd__\w+ \\u_config\.event_q\[0\]\S*\s+\(\.D\(([^()]*?)\s*\)", text, re.M)
    if not register:
        sys.exit(f"no register u_config.event_q[0] in {args.netlist}")
    rewire(cell, "A2", register.group(1))

with open(args.output, "w") as handle:
    handle.write(text)
print(f"{args.mode}: {cell.group(1)} miswired in {args.output}")
