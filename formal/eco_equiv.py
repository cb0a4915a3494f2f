#!/usr/bin/env python3
# ============================================================================
# eco_equiv.py  Top netlist against RTL equivalence, with verdict
# ============================================================================

# Exit status 0 when every compare point is proven, 1 when the proof ends
# with unproven points, 2 when the check could not run to a verdict.

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

PASS, FAIL, ERROR = 0, 1, 2

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed top netlist in Verilog")
parser.add_argument("--gold-rev", default="", help="git revision of rtl/, the work tree when empty")
parser.add_argument("--gold-root", default="", help="folder that holds the gold rtl/, in place of the work tree")
parser.add_argument("--out", required=True, help="folder of logs and results")
parser.add_argument("--design", default="designs/dpf_top.json")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole check")
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
summary_path = os.path.join(args.out, "summary.txt")
for stale in ("summary.txt", "unproven.txt", "status.txt", "domains.txt"):
    if os.path.exists(os.path.join(args.out, stale)):
        os.remove(os.path.join(args.out, stale))
start = time.monotonic()
lines = []


def report(text):
    print(text)
    lines.append(text)


def finish(verdict, code):
    report(f"{'verdict':<22} {verdict}")
    report(f"{'run time':<22} {time.monotonic() - start:.0f} s")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(code)


def error(text):
    report(f"{'error':<22} {text}")
    finish("ERROR", ERROR)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# A flop is listed by its shortest name that is not a pin of a kit cell
def label(bit_names):
    return min(bit_names, key=lambda name: (name.startswith("_") or "$" in name, len(name), name))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

with open(args.design) as handle:
    design = json.load(handle)
files = design["files"]
lane_files = [name for name in files if not name.startswith("rtl/top/")]
top_files = [name for name in files if not name.startswith("rtl/lane/")]

# Gold from a revision is unpacked under the output folder
rtl_root = args.gold_root or "."
if args.gold_rev:
    rtl_root = os.path.join(args.out, "gold")
    os.makedirs(rtl_root, exist_ok=True)
    archive = subprocess.run(["git", "archive", args.gold_rev, "rtl"], capture_output=True)
    if archive.returncode != 0:
        error(f"git archive {args.gold_rev} rtl: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", rtl_root], input=archive.stdout, check=True)
lane_files = [os.path.join(rtl_root, name) for name in lane_files]
top_files = [os.path.join(rtl_root, name) for name in top_files]
for name in lane_files + top_files + [args.netlist]:
    if not os.path.isfile(name):
        error(f"missing input {name}")

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
cell_lib = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
macro_libs = [f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
              for name in design["macros"] if name != "dpf_lane"]
for name in [cell_lib] + macro_libs:
    if not os.path.isfile(name):
        error(f"missing Liberty file {name}")

report(f"{'gold':<22} rtl/ of {args.gold_rev or args.gold_root or 'the work tree'}")
report(f"{'gate':<22} {args.netlist}")

environment = dict(os.environ,
                   EQUIV_OUT=args.out,
                   EQUIV_TOP=design["top"],
                   EQUIV_TOP_FILES=" ".join(top_files),
                   EQUIV_LANE_FILES=" ".join(lane_files),
                   EQUIV_NETLIST=args.netlist,
                   EQUIV_CELL_LIB=cell_lib,
                   EQUIV_MACRO_LIBS=" ".join(macro_libs))


def run_stage(stage):
    remaining = args.timeout - (time.monotonic() - start)
    log = os.path.join(args.out, f"{stage}.log")
    began = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-c", "formal/eco_equiv.tcl"],
                                env=dict(environment, EQUIV_STAGE=stage),
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=max(remaining, 1))
    except subprocess.TimeoutExpired:
        error(f"{stage} stopped at the time-out of {args.timeout} s")
    report(f"{stage + ' time':<22} {time.monotonic() - began:.0f} s")
    return result.returncode, log


# ----------------------------------------------------------------------------
# Preparation
# ----------------------------------------------------------------------------

code, log = run_stage("prepare")
if code != 0:
    error(f"yosys prepare ended with status {code}, see {log}")

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The proof steps every flop at once, so each flop must sit on the rising edge
# of clk_core or hclk, and a flop of one name must sit on the same clock on
# both sides.
COARSE_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff",
                "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
STATE_CELLS = {"$ff", "$anyinit", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
CLOCKS = ("clk_core", "hclk")

netlist_json = os.path.join(args.out, "prepared.json")
with open(netlist_json) as handle:
    modules = json.load(handle)["modules"]
os.remove(netlist_json)

domains = {}
flop_names = {}
flop_bits = {}
for side in ("gold", "gate"):
    module = modules[side]
    ports = {}
    for name, port in module["ports"].items():
        if len(port["bits"]) == 1:
            ports[port["bits"][0]] = name
    names = collections.defaultdict(set)
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        width = len(net["bits"])
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if width == 1:
                names[bit].add(name)
            else:
                position = offset + (width - 1 - index if net.get("upto") else index)
                names[bit].add(f"{name}[{position}]")
    clock_of = {}
    per_clock = collections.Counter()
    bit_names = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in COARSE_FLOPS:
            clock = cell["connections"]["CLK"]
            rising = int(str(cell["parameters"]["CLK_POLARITY"]), 2) == 1
        elif re.match(r"^\$_(S?DFF|DFFSR|ALDFF|SDFFC?E?|DFFE|DFFSRE|ALDFFE)_", kind):
            clock = cell["connections"]["C"]
            rising = kind.split("_")[2][0] == "P"
        elif kind in STATE_CELLS or re.match(r"^\$_(FF|DLATCH|SR)", kind):
            error(f"{side} keeps a state cell {cell_name} of type {kind} without a clock")
        else:
            continue
        source = ports.get(clock[0]) if isinstance(clock[0], int) else None
        if source not in CLOCKS or not rising:
            error(f"{side} flop {cell_name} is clocked by {source or clock[0]}, "
                  f"{'rising' if rising else 'falling'} edge")
        for bit in cell["connections"]["Q"]:
            per_clock[source] += 1
            bit_names.append(names.get(bit, set()) or {f"{cell_name}.Q"})
            for name in names.get(bit, ()):
                clock_of[name] = source
    domains[side] = per_clock
    flop_names[side] = clock_of
    flop_bits[side] = bit_names

common = set(flop_names["gold"]) & set(flop_names["gate"])
crossed = sorted(name for name in common if flop_names["gold"][name] != flop_names["gate"][name])
unpaired = {side: sorted(label(bit) for bit in flop_bits[side] if not bit & common) for side in ("gold", "gate")}
with open(os.path.join(args.out, "domains.txt"), "w") as handle:
    for side in ("gold", "gate"):
        handle.write(f"{side} flop bits: " + ", ".join(f"{clock} {domains[side][clock]}" for clock in CLOCKS) + "\n")
    handle.write(f"register names on both sides: {len(common)}\n")
    for name in crossed:
        handle.write(f"clock differs: {name} gold {flop_names['gold'][name]} gate {flop_names['gate'][name]}\n")
    for side in ("gold", "gate"):
        for name in unpaired[side]:
            handle.write(f"{side} flop without a partner: {name}\n")
for side in ("gold", "gate"):
    report(f"{side + ' flop bits':<22} " + ", ".join(f"{clock} {domains[side][clock]}" for clock in CLOCKS)
           + f", {len(unpaired[side])} without a partner of the same name")
report(f"{'clock domains':<22} {len(common)} register names, {len(crossed)} on different clocks")
if crossed:
    error(f"registers on different clocks on the two sides, see {args.out}/domains.txt")

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

code, log = run_stage("prove")
with open(log) as handle:
    text = handle.read()
made = re.search(r"EQUIV points (\d+) macros (\d+)", text)
status_path = os.path.join(args.out, "status.txt")
if not made or not os.path.exists(status_path):
    error(f"yosys prove ended with status {code} before the status report, see {log}")

# Only the macros may lack a SAT model, their outputs being free inputs
macro_types = set(design["macros"])
unmodelled = sorted(set(re.findall(r"No SAT model available for cell (\S+) \((\S+)\)", text)))
strangers = [cell for cell, kind in unmodelled if kind not in macro_types]
if strangers:
    error(f"cells without a SAT model that are not macros: {' '.join(strangers)}")

with open(status_path) as handle:
    status = handle.read()
found = re.search(r"Found (\d+) \$equiv cells in equiv:", status)
counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven\.", status)
if not found or not counts:
    error(f"no point counts in {status_path}")
points, proven, unproven = int(found.group(1)), int(counts.group(1)), int(counts.group(2))
listed = []
for line in re.findall(r"^\s*Unproven \$equiv \S+: (.*)$", status, re.M):
    # A bit of a wide wire prints as "\name [3]"
    tokens = []
    for token in line.split():
        if token.startswith("[") and tokens:
            tokens[-1] += token
        else:
            tokens.append(token)
    gold = re.sub(r"_gold(?=\[|$)", "", tokens[0].lstrip("\\"))
    listed.append(gold)
if points != int(made.group(1)) or proven + unproven != points or len(listed) != unproven:
    error(f"point counts disagree: {made.group(1)} made, {points} found, "
          f"{proven} proven, {unproven} unproven, {len(listed)} listed")

registers = set(flop_names["gold"]) | set(flop_names["gate"])
failed_registers = sorted((name for name in listed if name in registers), key=natural)
failed_nets = sorted((name for name in listed if name not in registers), key=natural)
with open(os.path.join(args.out, "unproven.txt"), "w") as handle:
    for name in failed_registers + failed_nets:
        handle.write(name + "\n")

report(f"{'macro instances':<22} {made.group(2)} matched")
report(f"{'compare points':<22} {points}")
report(f"{'proven':<22} {proven}")
report(f"{'unproven':<22} {unproven} ({len(failed_registers)} registers, {len(failed_nets)} nets)")
for name in failed_registers:
    report(f"{'  register':<22} {name}")
for name in failed_nets:
    report(f"{'  net':<22} {name}")

if unproven:
    finish("FAIL", FAIL)
if code != 0:
    error(f"yosys prove ended with status {code} with every point proven, see {log}")
finish("PASS", PASS)
