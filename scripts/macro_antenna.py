#!/usr/bin/env python3
# ============================================================================
# macro_antenna.py  Antenna values of the macro LEFs that the top reads
# ============================================================================
# The top's antenna check sees of a macro only what its LEF states. Each
# macro LEF given to the top must therefore state, on every input signal pin,
# the gate area that the top's wires are judged against (0.06 um2), and on no
# pin a diffusion area, since a diode or driver inside the macro protects the
# top's wires only from the metal that joins it, which a LEF cannot state.
# Prints one line per LEF and exits 1 on any pin that breaks this, or on a
# LEF with no input pin.

import argparse
import re
import sys

GATE_AREA = 0.06


def pin_faults(text):
    """Return (input pin count, list of faults) for one LEF's text."""
    faults = []
    inputs = 0
    macro = None
    pin = None
    direction = None
    use = None
    gates = []

    def close_pin():
        nonlocal inputs
        if pin is None:
            return
        signal = use not in ("POWER", "GROUND")
        if direction == "INPUT" and signal:
            inputs += 1
            if not gates:
                faults.append(f"{macro}/{pin}: input without ANTENNAGATEAREA")
            elif len(gates) > 1:
                faults.append(f"{macro}/{pin}: {len(gates)} ANTENNAGATEAREA lines")
            elif abs(gates[0] - GATE_AREA) > 1e-9:
                faults.append(f"{macro}/{pin}: ANTENNAGATEAREA {gates[0]:g}, not {GATE_AREA:g}")

    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
        elif words[0] == "PIN" and len(words) > 1:
            close_pin()
            pin, direction, use, gates = words[1], None, None, []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            close_pin()
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            direction = words[1]
        elif pin is not None and words[0] == "USE":
            use = words[1]
        elif words[0].startswith("ANTENNA"):
            if pin is None:
                faults.append(f"line {number}: {words[0]} outside a pin")
            elif words[0] == "ANTENNAGATEAREA":
                match = re.match(r"ANTENNAGATEAREA\s+([0-9.eE+-]+)\s*;", line.strip())
                if not match:
                    faults.append(f"line {number}: unparsed: {line.strip()}")
                else:
                    gates.append(float(match.group(1)))
            else:
                faults.append(f"{macro}/{pin}: {words[0]} (line {number})")
    if pin is not None:
        faults.append(f"{macro}/{pin}: pin not ended")
    if inputs == 0:
        faults.append("no input signal pin found")
    return inputs, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.lefs:
        with open(path) as source:
            inputs, faults = pin_faults(source.read())
        verdict = "FAIL" if faults else "PASS"
        print(f"MACRO ANTENNA {verdict} {path}: {inputs} input pins, {len(faults)} faults")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more")
        if faults:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
