# ============================================================================
# gds_compare.py  Layer-by-layer comparison of two top GDS files
# ============================================================================

import argparse
import collections
import fnmatch
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="GDS of the earlier release")
parser.add_argument("--new", required=True, help="GDS of the later release")
parser.add_argument("--top", default="dpf_top")
parser.add_argument("--out", required=True, help="folder of the report, clusters, XOR layout and picture")
parser.add_argument("--lyp", help="KLayout layer properties that name the layers")
parser.add_argument("--regions", help="expected regions, one box a line: x0 y0 x1 y1 [label] in um")
parser.add_argument("--margin", type=float, default=0.5, help="um added to every expected region")
parser.add_argument("--cluster", type=float, default=2.0, help="um within which changes join one cluster")
parser.add_argument("--identical", nargs="*", default=["dpf_lane", "sky130_sram_*"],
                    help="cells, or name patterns, that must be identical and placed alike")
parser.add_argument("--lane-gds", nargs=2, metavar=("BASE", "NEW"), help="two lane GDS files that must be byte-identical")
parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="picture area in um, by default the changed area")
parser.add_argument("--marks", help="instance names to mark in the picture, one a line")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--method", choices=("window", "deep", "flat"), default="window",
                    help="XOR around the top's differences, over the whole hierarchy, or flat")
parser.add_argument("--window-limit", type=float, default=0.05,
                    help="largest share of the top's area that the window method takes")
parser.add_argument("--list", type=int, default=60, help="largest number of clusters and instances listed")
args = parser.parse_args()

failures = []
started = time.time()
os.makedirs(args.out, exist_ok=True)
report = open(os.path.join(args.out, "compare.txt"), "w")


def say(text=""):
    print(text, flush=True)
    report.write(text + "\n")


def result(name, ok, text):
    say(f"COMPARE {name:<16} {'pass' if ok else 'FAIL'}  {text}")
    if not ok:
        failures.append(name)


def finish():
    verdict = "FAIL " + " ".join(failures) if failures else "PASS"
    say(f"COMPARE {args.top} {verdict}  in {time.time() - started:.1f} s")
    report.close()
    sys.exit(1 if failures else 0)


def lap(step, since):
    say(f"time {step:<20} {time.time() - since:7.1f} s")
    return time.time()


def um_box(box):
    return f"{box.left * dbu:10.3f} {box.bottom * dbu:10.3f} {box.right * dbu:10.3f} {box.top * dbu:10.3f}"


for path in [args.base, args.new, args.lyp, args.regions, args.marks] + list(args.lane_gds or []):
    if path and not os.path.isfile(path):
        result("inputs", False, f"missing {path}")
if failures:
    finish()

# ============================================================================
# Layouts
# ============================================================================
clock = time.time()
base = db.Layout()
base.read(args.base)
new = db.Layout()
new.read(args.new)
dbu = base.dbu
base_top = base.cell(args.top)
new_top = new.cell(args.top)
say(f"base {args.base}: {base.cells()} cells, top cells {[cell.name for cell in base.top_cells()][:5]}")
say(f"new  {args.new}: {new.cells()} cells, top cells {[cell.name for cell in new.top_cells()][:5]}")
result("top_cell", base_top is not None and new_top is not None and abs(new.dbu - dbu) < 1e-9,
       f"{args.top} in both, database units {dbu:g} and {new.dbu:g} um")
if failures:
    finish()
clock = lap("read", clock)

# Layer names from the layer properties: "met1.drawing - 68/20" is met1,
# other purposes keep their suffix (met1.pin)
names = {}
if args.lyp:
    for properties in xml.parse(args.lyp).getroot().iter("properties"):
        text = " ".join(filter(None, [properties.findtext("name"), properties.findtext("source")]))
        match = re.search(r"([A-Za-z]\w*)\.(\w+)\s.*?(\d+)/(\d+)", text)
        if match:
            layer_name, purpose, number, datatype = match.groups()
            names.setdefault((int(number), int(datatype)), layer_name if purpose == "drawing" else f"{layer_name}.{purpose}")


def layer_name(info):
    return names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


# ============================================================================
# Cells and the top cell's own shapes and instances
# ============================================================================
# KLayout's LayoutDiff matches cells by name. Every cell below the top is
# expected unchanged by a top-level ECO, and the top's differences are
# collected as instances and own shapes.
differing = set()
only_base = []
only_new = []
top_instances = {"base": [], "new": []}
top_shapes = collections.defaultdict(collections.Counter)
top_labels = {"base": [], "new": []}
top_boxes = []
state = {"cell": None, "layer": None}


def begin_cell(cell_a, cell_b):
    state["cell"] = cell_a.name


def begin_layer(info, index_a, index_b):
    state["layer"] = (info.layer, info.datatype)


def shape_event(side):
    def event(shape, prop_id):
        differing.add(state["cell"])
        if state["cell"] == args.top:
            top_shapes[state["layer"]][side] += 1
            top_boxes.append(shape.bbox().enlarged(1, 1))
            if isinstance(shape, db.Text):
                top_labels[side].append((state["layer"], shape))
    return event


def instance_event(side, layout):
    def event(instance, prop_id):
        differing.add(state["cell"])
        if state["cell"] == args.top:
            name = db.Layout.properties_hash(prop_id).get(1, "") if prop_id else ""
            box = instance.bbox(layout)
            top_instances[side].append((layout.cell(instance.cell_index).name, name, box, instance))
            top_boxes.append(box.enlarged(1, 1))
    return event


diff = db.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
diff.on_cell_in_a_only = lambda cell: only_base.append(cell.name)
diff.on_cell_in_b_only = lambda cell: only_new.append(cell.name)
diff.on_instance_in_a_only = instance_event("base", base)
diff.on_instance_in_b_only = instance_event("new", new)
diff.on_bbox_differs = lambda box_a, box_b: differing.add(state["cell"])
for kind in ("polygon", "box", "path", "text"):
    setattr(diff, f"on_{kind}_in_a_only", shape_event("base"))
    setattr(diff, f"on_{kind}_in_b_only", shape_event("new"))
diff.compare(base, new, db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers)

changed_cells = sorted(differing - {args.top, None})
result("cells", not changed_cells,
       f"{len(changed_cells)} cells below the top differ {changed_cells[:10]}, "
       f"{len(only_base)} only in base {only_base[:5]}, {len(only_new)} only in new {only_new[:5]}")
clock = lap("cell comparison", clock)

# Cells that must be identical, and their placements in the top
children = {cell.name for layout, top in ((base, base_top), (new, new_top))
            for cell in (layout.cell(index) for index in top.each_child_cell())}
macro_boxes = []
for pattern in args.identical:
    placed = sorted(name for name in children if fnmatch.fnmatchcase(name, pattern))
    if not placed:
        result("identical", False, f"{pattern}: no cell of that name placed in {args.top}")
        continue
    for name in placed:
        base_cell = base.cell(name)
        new_cell = new.cell(name)
        if base_cell is None or new_cell is None:
            result("identical", False, f"{name}: in {'new' if base_cell is None else 'base'} only")
            continue
        same = db.LayoutDiff().compare(base_cell, new_cell, db.LayoutDiff.Silent)
        below = len(base_cell.called_cells())
        placements = []
        for layout, top in ((base, base_top), (new, new_top)):
            arrays = (parent.child_inst().cell_inst for parent in layout.cell(name).each_parent_inst()
                      if parent.parent_cell_index() == top.cell_index())
            placements.append(sorted(f"{array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}" for array in arrays))
        macro_boxes += [parent.child_inst().dbbox() for parent in new_cell.each_parent_inst()
                        if parent.parent_cell_index() == new_top.cell_index()]
        result("identical", same and placements[0] == placements[1],
               f"{name}: contents {'identical' if same else 'DIFFER'} over {below + 1} cells, "
               f"{len(placements[0])} placements in base, {len(placements[1])} in new, "
               f"{'same' if placements[0] == placements[1] else 'DIFFERENT'} places")

if args.lane_gds:
    digests = []
    for path in args.lane_gds:
        with open(path, "rb") as stream:
            digests.append(hashlib.file_digest(stream, "sha256").hexdigest())
    result("lane_gds", digests[0] == digests[1],
           f"{args.lane_gds[0]} {digests[0][:16]}, {args.lane_gds[1]} {digests[1][:16]}")
clock = lap("identical cells", clock)

# ============================================================================
# XOR of the flattened layers
# ============================================================================
# When every cell below the top is unchanged, the flattened layouts can differ
# only inside the boxes of the top's own differing shapes and instances. The
# window method then takes the XOR of the shapes that touch those boxes,
# which is the whole XOR. The deep method takes the XOR of every layer in
# KLayout's deep mode, which keeps the hierarchy while it computes but gives
# the same result as the flat XOR.
window = db.Region(top_boxes).merged()
method = args.method
share = window.area() / max(1, base_top.bbox().area())
if method == "window" and changed_cells:
    method = "deep"
    say("XOR: deep, since cells below the top differ")
elif method == "window" and share > args.window_limit:
    method = "deep"
    say(f"XOR: deep, since the window covers {100 * share:.2f}% of the top")
elif method == "window":
    say(f"XOR: window of {window.count()} boxes over {100 * share:.4f}% of the top")
else:
    say(f"XOR: {method}")

store = db.DeepShapeStore()
store.threads = args.threads
layers = sorted({(info.layer, info.datatype) for layout in (base, new)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
xor_layout = db.Layout()
xor_layout.dbu = dbu
xor_top = xor_layout.create_cell(args.top)
changes = {}
rows = []
for number, datatype in layers:
    info = db.LayerInfo(number, datatype)
    layer_clock = time.time()
    sides = [(layout, top, layout.layer(info)) for layout, top in ((base, base_top), (new, new_top))]
    if method == "window":
        regions = [db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
                   for layout, top, index in sides]
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        xor = (removed + added).merged()
    else:
        # Deep booleans other than the XOR are several times slower here, so
        # the removed and added parts come from the shapes around the XOR
        if method == "deep":
            regions = [db.Region(top.begin_shapes_rec(index), store) for layout, top, index in sides]
        else:
            regions = [db.Region(top.begin_shapes_rec(index)) for layout, top, index in sides]
        xor = regions[0] ^ regions[1]
        xor = db.Region(list(xor.each())).merged()
        around = db.Region([polygon.bbox() for polygon in xor.each()])
        touching = [db.Region(db.RecursiveShapeIterator(layout, top, index, around, False)) for layout, top, index in sides]
        removed = xor & touching[0]
        added = xor & touching[1]
    del regions
    if time.time() - layer_clock > 10:
        say(f"time {layer_name(info):<20} {time.time() - layer_clock:7.1f} s")
    labels = top_shapes.get((number, datatype), collections.Counter())
    if xor.is_empty() and not labels:
        continue
    if not xor.is_empty():
        changes[(number, datatype)] = xor
        xor_top.shapes(xor_layout.layer(info)).insert(xor)
    rows.append((f"{number}/{datatype}", layer_name(info), xor.count(), removed.merged().count(), added.merged().count(),
                 xor.area() * dbu * dbu, labels["base"], labels["new"]))
clock = lap(f"{method} XOR, {len(layers)} layers", clock)

say()
say("Layers with differences (XOR polygons, those removed from base and added in new, area, top's own shapes)")
say(f"{'layer':<8} {'name':<18} {'xor':>7} {'removed':>8} {'added':>7} {'area um2':>12} {'own -':>7} {'own +':>7}")
for row in rows:
    say(f"{row[0]:<8} {row[1]:<18} {row[2]:>7} {row[3]:>8} {row[4]:>7} {row[5]:>12.3f} {row[6]:>7} {row[7]:>7}")
say(f"{len(rows)} of {len(layers)} layers differ")

# Top instances only in one file, standard cells and macros by name, vias as
# a count
say()
via_counts = {side: sum(1 for entry in top_instances[side] if not entry[1]) for side in top_instances}
for side, heading in (("base", "removed from base"), ("new", "added in new")):
    named = sorted((entry for entry in top_instances[side] if entry[1]), key=lambda entry: (entry[2].bottom, entry[2].left))
    say(f"Instances {heading}: {len(named)} named, {via_counts[side]} unnamed (vias)")
    for master, name, box, instance in named[:args.list]:
        say(f"  {name:<40} {master:<32} {um_box(box)}")
    if len(named) > args.list:
        say(f"  {len(named) - args.list} more")

# ============================================================================
# Clusters
# ============================================================================
# Changes closer than the cluster distance join one cluster. Each label that
# differs counts as a small box at its origin.
changed = db.Region()
for region in changes.values():
    changed += region
for side in top_labels:
    for layer, text in top_labels[side]:
        changed.insert(db.Box(text.trans.disp.x - 50, text.trans.disp.y - 50, text.trans.disp.x + 50, text.trans.disp.y + 50))
changed.merge()
half = int(round(args.cluster / 2 / dbu))

# Beyond a small ECO's size the changes are grown by their boxes and the
# clusters are listed by box alone, since sizing and member searches on
# polygons that span the chip take longer than the XOR
exact = sum(region.count() for region in changes.values()) <= 100000
if exact:
    grown = changed.sized(half).merged()
else:
    grown = db.Region([polygon.bbox() for polygon in changed.each()]).sized(half).merged()
clusters = sorted(grown.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))

# Members and layers of the listed clusters, looked up by box in the XOR
# layout. The rest take the box of the grown cluster shrunk back, which is
# exact for Manhattan shapes.
changed_index = xor_layout.layer(db.LayerInfo(10000, 0))
xor_top.shapes(changed_index).insert(changed)


def near(index, polygon):
    return db.Region(xor_top.begin_shapes_rec_overlapping(index, polygon.bbox())).interacting(db.Region(polygon))


cluster_rows = []
for number, polygon in enumerate(clusters, 1):
    box = polygon.bbox().enlarged(-half, -half)
    count = 0
    touched = []
    if exact and number <= args.list:
        box = near(changed_index, polygon).bbox()
        for key in changes:
            members = near(xor_layout.layer(db.LayerInfo(*key)), polygon).count()
            if members:
                count += members
                touched.append(layer_name(db.LayerInfo(*key)))
    cluster_rows.append((number, box, count, touched))
xor_layout.delete_layer(changed_index)
xor_layout.write(os.path.join(args.out, "xor.gds"))

say()
say(f"Clusters of changes within {args.cluster:g} um: {len(clusters)}{'' if exact else ', grown by box'}")
for number, box, count, touched in cluster_rows[:args.list]:
    say(f"  {number:>4} {um_box(box)}  {count:>5} polygons  {' '.join(touched)}")
if len(clusters) > args.list:
    say(f"  {len(clusters) - args.list} more in clusters.txt")
with open(os.path.join(args.out, "clusters.txt"), "w") as listing:
    listing.write("# cluster  x0 y0 x1 y1 (um)  polygons and layers of the first clusters\n")
    for number, box, count, touched in cluster_rows:
        listing.write(f"{number} {um_box(box)} {count} {' '.join(touched)}\n")

# ============================================================================
# Expected regions
# ============================================================================
if args.regions:
    expected = db.Region()
    problems = []
    with open(args.regions) as regions_file:
        for line_number, line in enumerate(regions_file, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[:4])
            except ValueError:
                problems.append(line_number)
                continue
            if x1 < x0 or y1 < y0:
                problems.append(line_number)
                continue
            expected.insert(db.DBox(x0, y0, x1, y1).to_itype(dbu))
    result("regions_file", not problems, f"{args.regions}: {expected.count()} boxes, unparsed lines {problems[:10]}")
    expected = expected.sized(int(round(args.margin / dbu))).merged()
    outside = changed - expected
    reaching = grown.interacting(outside if exact else db.Region([polygon.bbox() for polygon in outside.each()]))
    reaching_boxes = {str(polygon.bbox()) for polygon in reaching.each()}
    strays = [row for row, polygon in zip(cluster_rows, clusters) if str(polygon.bbox()) in reaching_boxes]
    result("regions", outside.is_empty(),
           f"{len(strays)} of {len(clusters)} clusters reach outside the expected regions with {args.margin:g} um margin, "
           f"{outside.area() * dbu * dbu:.3f} um2 outside")
    for number, box, count, touched in strays[:args.list]:
        say(f"  outside {number:>4} {um_box(box)}  {' '.join(touched)}")
else:
    say("COMPARE regions          not checked, no expected regions given")
clock = lap("clusters", clock)

# ============================================================================
# Picture
# ============================================================================
# The later layout in the given area, or around every change, with the XOR
# and the cluster boxes on top and the marked cells framed
if args.area:
    area = db.DBox(*args.area)
elif clusters:
    area = changed.bbox().to_dtype(dbu).enlarged(10, 10)
    side = max(area.width(), area.height()) / 2
    area = area.enlarged(max(0, side - area.width()) / 2, max(0, side - area.height()) / 2)
else:
    area = None

marked = []
if args.marks:
    with open(args.marks) as marks_file:
        wanted = {line.split("#", 1)[0].strip() for line in marks_file} - {""}
    for instance in new_top.each_inst():
        if instance.prop_id and instance.property(1) in wanted:
            marked.append((instance.property(1), instance.dbbox()))
    missing = sorted(wanted - {name for name, box in marked})
    result("marks", not missing, f"{len(marked)} of {len(wanted)} instances found in new, missing {missing[:10]}")
else:
    marked = [(name, box.to_dtype(dbu)) for master, name, box, instance in top_instances["new"] if name]

if area is None:
    say("picture: no change and no area, so no picture")
else:
    import klayout.lay as lay

    view = lay.LayoutView()
    index = view.load_layout(args.new, False)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    overlays = {kind: layout.layer(db.LayerInfo(number, 0, kind))
                for number, kind in ((1000, "xor"), (1001, "marked"), (1002, "clusters"), (1003, "outlines"))}
    for box in [top.dbbox()] + macro_boxes:
        top.shapes(overlays["outlines"]).insert(box)
    for region in changes.values():
        top.shapes(overlays["xor"]).insert(region)
    for number, box, count, touched in cluster_rows:
        top.shapes(overlays["clusters"]).insert(box.enlarged(half, half))
    for name, box in marked:
        top.shapes(overlays["marked"]).insert(box)
        if len(marked) <= 40:
            top.shapes(overlays["marked"]).insert(db.DText(name, db.DTrans(box.p1)))

    # Metals lightly hatched and the power stripes of met4 and met5 hollow,
    # so that the cells and the changes stay visible below them. A large
    # area shows the outlines of the die, lanes and SRAMs alone, as the
    # cells and metals would cover it.
    large = max(area.width(), area.height()) > 300
    layers_drawn = [
        ("cells",  81,   4,  0x909090, 1, 1),
        ("li1",    67,   20, 0xc8a0e0, 1, 1),
        ("met1",   68,   20, 0x3050ff, 5, 1),
        ("met2",   69,   20, 0xd04040, 9, 1),
        ("met3",   70,   20, 0x30a030, 3, 1),
        ("met4",   71,   20, 0xc09020, 1, 1),
        ("met5",   72,   20, 0x8040c0, 1, 1),
    ]
    styles = ([] if large else layers_drawn) + [
        ("outlines", 1003, 0, 0x606060, 1, 1),
        ("xor",      1000, 0, 0xff0000, 6, 2),
        ("clusters", 1002, 0, 0xff0000, 1, 2),
        ("marked",   1001, 0, 0x000000, 1, 3),
    ]
    view.clear_layers()
    for name, number, datatype, colour, dither, width in styles:
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}@{index + 1}"
        properties.name = name
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("inst-visible", "false")
    if large:
        view.max_hier_levels = 1
    else:
        view.max_hier()
    view.zoom_box(area)
    height = max(1, int(args.width * area.height() / area.width()))
    picture = os.path.join(args.out, "area.png")
    view.save_image_with_options(picture, args.width, height, 0, 1, 0, area, False)
    say(f"picture {picture} {args.width} x {height} of {area}, {len(marked)} cells marked")
    clock = lap("picture", clock)

finish()
