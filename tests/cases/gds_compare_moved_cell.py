# ============================================================================
# gds_compare_moved_cell.py  Top GDS with a cell moved and met2 added
# ============================================================================

# Writes a copy of the top GDS with one standard cell moved and one met2
# rectangle added, and two region files: one that holds both changes and one
# that holds the moved cell alone, against which the comparison must fail.
# With --lane a met1 square is also added inside dpf_lane, which the
# comparison must report as a changed lane.

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True, help="folder of edited.gds and the region files")
parser.add_argument("--top", default="dpf_top")
parser.add_argument("--instance", required=True, help="name of the standard cell to move")
parser.add_argument("--move", nargs=2, type=float, default=(4.6, 0.0), metavar=("DX", "DY"), help="um")
parser.add_argument("--rectangle", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="met2, um")
parser.add_argument("--lane", action="store_true")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.gds}")

# Moved cell
found = [instance for instance in top.each_inst() if instance.prop_id and instance.property(1) == args.instance]
if len(found) != 1:
    sys.exit(f"{len(found)} instances named {args.instance} in {args.top}")
instance = found[0]
before = instance.dbbox()
instance.transform(db.DCplxTrans(db.DVector(*args.move)))
after = instance.dbbox()

# Added met2
rectangle = db.DBox(*args.rectangle)
top.shapes(layout.layer(69, 20)).insert(rectangle)

# Changed lane
if args.lane:
    lane = layout.cell("dpf_lane")
    if lane is None:
        sys.exit(f"no cell dpf_lane in {args.gds}")
    lane.shapes(layout.layer(68, 20)).insert(db.DBox(10, 10, 11, 11))

os.makedirs(args.out, exist_ok=True)
layout.write(os.path.join(args.out, "edited.gds"))
cell_lines = [f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} {args.instance} {place}\n"
              for box, place in ((before, "before"), (after, "after"))]
with open(os.path.join(args.out, "cell.regions"), "w") as regions:
    regions.writelines(cell_lines)
with open(os.path.join(args.out, "all.regions"), "w") as regions:
    regions.writelines(cell_lines)
    regions.write(f"{rectangle.left:.3f} {rectangle.bottom:.3f} {rectangle.right:.3f} {rectangle.top:.3f} met2\n")
print(f"edited {args.gds}: {args.instance} {instance.cell.name} moved from {before} to {after}, "
      f"met2 {rectangle} added{', met1 added in dpf_lane' if args.lane else ''}")
