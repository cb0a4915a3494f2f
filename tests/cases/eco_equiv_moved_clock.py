#!/usr/bin/env python3
# ============================================================================
# eco_equiv_moved_clock.py  Top netlist with one core flop on hclk
# ============================================================================

# Writes a copy of a top netlist in which the flop of u_config.event_q[0]
# takes hclk instead of its clk_core leaf net. The proof steps both clocks
# together and cannot see this, so the clock domain check must stop it.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", default="\\u_config.event_q[0]$_DFF_PN0_")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

match = re.search(r"^ sky130_fd_sc_hd__\w+ " + re.escape(args.flop) + r"\s+\(.*?\);", text, re.S | re.M)
if not match:
    sys.exit(f"no flop {args.flop} in {args.netlist}")
edited, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(hclk)", match.group(0))
if count != 1:
    sys.exit(f"{count} CLK pins on {args.flop}")

with open(args.output, "w") as handle:
    handle.write(text[:match.start()] + edited + text[match.end():])
print(f"{args.flop} moved to hclk")
