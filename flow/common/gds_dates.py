# ============================================================================
# gds_dates.py  Zero dates in a GDS stream, rewritten in place
# ============================================================================

import argparse
import mmap
import os
import struct
import sys

# The flow's def2stream.py writes the library and every structure with the
# time of the run and takes no save options. Their dates are set to zero, as
# KLayout writes them with gds2_write_timestamps off, so that two builds of
# one layout give the same file.
DATED  = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="+")
args = parser.parse_args()

status = 0
for name in args.gds:
    counts = dict.fromkeys(DATED.values(), 0)
    problem = None
    if os.path.getsize(name) == 0:
        print(f"gds dates: {name}: empty file", file=sys.stderr)
        status = 1
        continue

    with open(name, "r+b") as stream, mmap.mmap(stream.fileno(), 0) as data:
        offset = 0
        ended = False
        while offset + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, offset)
            if length < 4 or length % 2 or offset + length > len(data):
                problem = f"record of {length} bytes at byte {offset}"
                break
            if kind in DATED:
                if length != 28:
                    problem = f"{DATED[kind]} of {length} bytes at byte {offset}"
                    break
                data[offset + 4:offset + 28] = bytes(24)
                counts[DATED[kind]] += 1
            offset += length
            if kind == ENDLIB:
                ended = True
                break
        if problem is None and not ended:
            problem = f"no ENDLIB in {offset} bytes"
        if problem is None and counts["BGNLIB"] != 1:
            problem = f"{counts['BGNLIB']} BGNLIB records"

    if problem:
        print(f"gds dates: {name}: {problem}", file=sys.stderr)
        status = 1
    else:
        print(f"gds dates: {name}: {counts['BGNLIB']} library and {counts['BGNSTR']} structure dates set to zero")

sys.exit(status)
