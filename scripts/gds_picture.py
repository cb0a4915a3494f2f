# ============================================================================
# gds_picture.py  Picture of a GDS layout: metal layers to one level of hierarchy
# ============================================================================
# Generator of the routed layout pictures under runs/. It reads the GDS and
# draws the sky130 metal layers of the top cell to a hierarchy depth of
# one: the routes and grid of the top cell and of each cell that it places
# (standard cells, partitions with their own routes, SRAMs).

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1800)
args = parser.parse_args()

# sky130 drawing layers (GDS layer, datatype) with a colour each
layers = [
    ("met1", 68, 20, 0x3050ff),
    ("met2", 69, 20, 0xd04040),
    ("met3", 70, 20, 0x30a030),
    ("met4", 71, 20, 0xc09020),
    ("met5", 72, 20, 0x8040c0),
]

view = lay.LayoutView()
index = view.load_layout(args.gds, False)
view.max_hier_levels = 1
view.set_config("grid-visible", "false")
view.clear_layers()
for name, layer, datatype, colour in layers:
    props = lay.LayerProperties()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.name = name
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 2
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"picture {args.out} {args.width} x {height}")
