#!/usr/bin/env python3
# ============================================================================
# eco_equiv_unpatched.py  Counter restart ECO taken out of a netlist
# ============================================================================

# Writes a copy of a patched top netlist in which every a21o cell that drives
# the D pin of a counter flop is removed and the flop takes the cell's B1 net
# again. That is the release 1.1 function, in which a counter write clears
# the counter, so the equivalence check against the changed RTL must fail at
# the counter bits that the restart loads.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="patched netlist")
parser.add_argument("output", help="netlist without the ECO cells")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

cell_pattern = re.compile(r"^ sky130_fd_sc_hd__a21o_1 (\S+) \((.*?)\);\n", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")

removed = []
for match in list(cell_pattern.finditer(text)):
    pins = dict(pin_pattern.findall(match.group(2)))
    output = pins.get("X", "").strip()
    loads = list(re.finditer(r"^ sky130_fd_sc_hd__\w+ (\S+)\s+\(\.D\(" + re.escape(output) + r"\)", text, re.M))
    if len(loads) != 1 or not loads[0].group(1).startswith("\\u_config.counter_q["):
        continue
    removed.append((match.group(0), output, pins["B1"].strip(), loads[0].group(0)))

if not removed:
    sys.exit(f"no a21o cell drives a counter flop D pin in {args.netlist}")

for block, output, original, load in removed:
    text = text.replace(block, "", 1)
    text = text.replace(load, load.replace(f".D({output})", f".D({original})"), 1)
    text = re.sub(r"^ wire " + re.escape(output) + r";\n", "", text, count=1, flags=re.M)
    if re.search(r"[(\s]" + re.escape(output) + r"[)\s,]", text):
        sys.exit(f"net {output} of the removed cell is still used")

with open(args.output, "w") as handle:
    handle.write(text)
print(f"{len(removed)} restart cells removed from {args.netlist}")
