# ============================================================================
# integration_tables.py  Pin and clock tables of the integration notes
# ============================================================================

import argparse
import filecmp
import hashlib
import os
import re
import sys
import time

CORNERS = ("slow", "typical", "fast")
CORNER_NAMES = {"slow": "ss", "typical": "tt", "fast": "ff"}
EDGES = {"LEFT": "west", "RIGHT": "east", "TOP": "north", "BOTTOM": "south"}

# Each group's pins must sit on one edge and one layer, inside the region
# that the floorplan gave that edge
PIN_GROUPS = (
    ("clusters", ["``clu*``"]),
    ("candidates", ["``cand_*``"]),
    ("core test", ["``rst_core_n``, ``test_mode``,", "``scan_en``, scan chains 0 to 30"]),
    ("vertices", ["``vtx_*``"]),
    ("fabric", ["``ahb_*``, ``hclk``, ``hresetn``,", "scan chain 31"]),
    ("core clock", ["``clk_core``"]),
)

# Markers that doc/integration.rst cuts the file at
MARKERS = {
    "pins": ".. Pin groups by edge",
    "clocks": ".. Clock pins",
    "arrivals": ".. Arrival and slew inside the block",
    "paths": ".. Clock-tree paths against flat timing",
}


class Failure(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty {what}: {path}")
    with open(path) as channel:
        return channel.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require_newer(path, sources, what):
    for source in sources:
        if not os.path.isfile(source):
            raise Failure(f"missing {source}, which {what} was made from")
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise Failure(f"{what} {path} is older than {source}")


# ============================================================================
# Build
# ============================================================================
# The hand-off copies the top's parasitics unchanged, so identical SPEFs tie
# the views to this top database
def check_build(top, views):
    database = os.path.join(top, "final.odb")
    if not os.path.isfile(database):
        raise Failure(f"missing top database: {database}")
    for corner in CORNERS:
        handed = os.path.join(views, f"dpf_top.{corner}.spef")
        built = os.path.join(top, f"final.{corner}.spef")
        for path in (handed, built):
            if not os.path.isfile(path):
                raise Failure(f"missing parasitics: {path}")
        if not filecmp.cmp(handed, built, shallow=False):
            raise Failure(f"{handed} differs from {built}: the hand-off views are not of this top")
    made = ["dpf_top.lef", "dpf_top.v", "dpf_lane.v", "dpf_top.func.sdc", "dpf_top.shift.sdc",
            "work/dpf_top.func.check.sdc"]
    made += [f"dpf_top_{corner}.lib" for corner in CORNERS]
    made += [f"dpf_lane.{corner}.spef" for corner in CORNERS]
    for name in made:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise Failure(f"missing or empty hand-off view: {path}")
        require_newer(path, [database], "hand-off view")
    return database


# ============================================================================
# Pins
# ============================================================================
def read_abstract(path):
    text = read_text(path, "abstract")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise Failure(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(shapes) != 1:
            raise Failure(f"pin {name} in {path} has {len(shapes)} shapes, not one")
        layer, *box = shapes[0]
        low_x, low_y, high_x, high_y = map(float, box)
        if low_x <= 0:
            edge = "west"
        elif high_x >= width:
            edge = "east"
        elif low_y <= 0:
            edge = "south"
        elif high_y >= height:
            edge = "north"
        else:
            raise Failure(f"pin {name} in {path} is not on the outline")
        pins[name] = {"layer": layer, "edge": edge, "box": (low_x, low_y, high_x, high_y),
                      "centre": ((low_x + high_x) / 2, (low_y + high_y) / 2)}
    if not pins:
        raise Failure(f"no signal pin in {path}")
    return pins


def pin_group(name):
    chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if chain:
        return "fabric" if int(chain.group(1)) == 31 else "core test"
    if name == "clk_core":
        return "core clock"
    if name.startswith("clu"):
        return "clusters"
    if name.startswith("cand_"):
        return "candidates"
    if name in ("rst_core_n", "test_mode", "scan_en"):
        return "core test"
    if name.startswith("vtx_"):
        return "vertices"
    if name.startswith("ahb_") or name in ("hclk", "hresetn"):
        return "fabric"
    raise Failure(f"pin {name} belongs to no group")


def along(pin):
    return pin["centre"][1] if pin["edge"] in ("west", "east") else pin["centre"][0]


def axis(edge):
    return "y" if edge in ("west", "east") else "x"


def read_regions(path):
    text = read_text(path, "floorplan log")
    regions = {}
    for low, high, edge in re.findall(r"PPL-0067\] Restrict pins \[.*?\] to region ([\d.]+)u-([\d.]+)u at the (\w+) edge", text):
        if edge not in EDGES or EDGES[edge] in regions:
            raise Failure(f"unexpected or repeated pin region at the {edge} edge in {path}")
        regions[EDGES[edge]] = (float(low), float(high))
    if set(regions) != set(EDGES.values()):
        raise Failure(f"{path} gives pin regions for {sorted(regions)}, not for every edge")
    return regions


def pin_rows(pins, regions):
    members = {key: [] for key, _ in PIN_GROUPS}
    for name, pin in pins.items():
        members[pin_group(name)].append(name)
    rows = []
    for key, label in PIN_GROUPS:
        names = members[key]
        if not names:
            raise Failure(f"no pin of the {key} group in the abstract")
        edges = {pins[name]["edge"] for name in names}
        layers = {pins[name]["layer"] for name in names}
        if len(edges) != 1 or len(layers) != 1:
            raise Failure(f"{key} pins lie on edges {sorted(edges)} and layers {sorted(layers)}")
        edge, layer = edges.pop(), layers.pop()
        positions = [along(pins[name]) for name in names]
        if key == "core clock":
            low, high = (pins["clk_core"]["box"][1], pins["clk_core"]["box"][3]) if axis(edge) == "y" \
                else (pins["clk_core"]["box"][0], pins["clk_core"]["box"][2])
            region, span = f"{axis(edge)} {low:.2f} to {high:.2f}", "fixed"
        else:
            low, high = regions[edge]
            outside = [name for name, position in zip(names, positions) if not low - 0.005 <= position <= high + 0.005]
            if outside:
                raise Failure(f"{key} pins outside their region {low} to {high}: {outside[:5]}")
            region = f"{axis(edge)} {low:.2f} to {high:.2f}"
            span = f"{axis(edge)} {min(positions):.2f} to {max(positions):.2f}"
        rows.append([label, [edge], [layer], [region], [span]])
    rows.append([["``VPWR``, ``VGND``"], ["both"], ["met5"], ["every met5 stripe end"], ["section 5"]])
    return rows


# ============================================================================
# Flat timing summary and constraints
# ============================================================================
def read_summary(path, top):
    text = read_text(path, "flat timing summary")
    source = re.match(r"flat timing of (\S+) with (\w+) top parasitics", text)
    if not source or source.group(2) != "extracted":
        raise Failure(f"{path} does not start with flat timing of extracted parasitics")
    figures = {}
    for corner in ("slow", "fast"):
        if not re.search(rf"^TIMING top\s+func\s+{corner}\s", text, re.M):
            raise Failure(f"{path} has no TIMING line of func {corner}: the session ended before its summary")
        for clock in ("clk_core", "hclk"):
            lines = re.findall(rf"^CLOCK\s+top\s+func\s+{corner}\s+{clock}\s+\d+ sinks\s+insertion\s+(-?[\d.]+) ns"
                               rf" \(limit [\d.]+\)\s+skew\s+(-?[\d.]+) ns", text, re.M)
            if len(lines) != 1:
                raise Failure(f"{path} has {len(lines)} CLOCK lines of {clock} at func {corner}, not one")
            figures[(clock, corner)] = tuple(float(value) for value in lines[0])
    require_newer(path, [os.path.join(top, name) for name in ("final.v", "final.slow.spef", "final.fast.spef")],
                  "flat timing summary")
    return figures


def read_periods(path):
    text = read_text(path, "hand-off SDC")
    periods = {}
    for clock, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+) ", text, re.M):
        periods[clock] = float(period)
    for clock in ("clk_core", "hclk"):
        if clock not in periods:
            raise Failure(f"no create_clock of {clock} in {path}")
    return periods


def period_text(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# ============================================================================
# Sessions and models
# ============================================================================
def read_rows(path, reading, corner, expected):
    text = read_text(path, f"{reading} rows of {corner}")
    lines = text.splitlines()
    if lines[0] != f"reading {reading} {corner}":
        raise Failure(f"{path} is not the {reading} session of {corner}")
    if lines[-1] != f"end {reading} {corner}":
        raise Failure(f"{path} is truncated: no end line")
    inputs, figures = {}, {}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "input" and len(words) == 3:
            inputs.setdefault(words[1], []).append(words[2])
        elif words[0] == "reference" and len(words) == 4:
            figures[("reference", words[1])] = (float(words[2]), words[3])
        elif words[0] == "lane" and len(words) == 4:
            figures[("lane", words[1])] = (float(words[2]), float(words[3]))
        elif words[0] == "sinks" and len(words) == 3:
            figures[("sinks", words[1])] = int(words[2])
        elif words[0] == "sink" and len(words) == 5:
            figures[("sink", words[1], words[2])] = (float(words[3]), words[4])
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    for name, wanted in expected.items():
        given = inputs.get(name, [])
        if [os.path.realpath(item) for item in given] != [os.path.realpath(wanted)]:
            raise Failure(f"{path} read {name} {given}, not {wanted}")
        require_newer(path, [wanted], f"{reading} rows")
    return figures


def read_clock_tree_paths(path, clock):
    text = read_text(path, "Liberty model")
    start = text.find(f'pin("{clock}") {{')
    if start < 0:
        raise Failure(f"no pin {clock} in {path}")
    following = re.compile(r"\n\s*(pin|bus)\(").search(text, start + 1)
    body = text[start:following.start() if following else len(text)]
    figures = {}
    for side in ("min", "max"):
        values = re.findall(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\);",
                            body)
        if len(values) != 1:
            raise Failure(f"{path} has {len(values)} rising {side}_clock_tree_path figures of {clock}, not one")
        figures[side] = float(values[0])
    return figures


# ============================================================================
# Tables
# ============================================================================
def table(title, header, rows):
    cells = [[[text] for text in header]] + rows
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def lines(row):
        height = max(len(cell) for cell in row)
        return ["   " + "  ".join((cell[index] if index < len(cell) else "").ljust(width)
                                  for cell, width in zip(row, widths)).rstrip()
                for index in range(height)]

    text = [f".. table:: {title}", "", rule, *lines(cells[0]), rule]
    for row in rows:
        text += lines(row)
    text.append(rule)
    return "\n".join(text)


def span_text(values, digits):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if f"{low:.{digits}f}" == f"{high:.{digits}f}" else f"{low:.{digits}f} to {high:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--floorplan-log", default="", help="the top's floorplan log, from --top when empty")
    parser.add_argument("--rows", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.layout.strip():
        raise Failure("no layout named (INTEGRATION_LAYOUT)")
    layout = arguments.layout.strip()
    views = arguments.views

    database = check_build(arguments.top, views)

    # Pins by edge
    pins = read_abstract(os.path.join(views, "dpf_top.lef"))
    regions = read_regions(arguments.floorplan_log or os.path.join(arguments.top, "logs", "floorplan.log"))
    pin_table = table("Pin groups by edge",
                      ["Pins", "Edge", "Layer", "Region (um)", f"{layout[0].upper()}{layout[1:]} (um)"],
                      pin_rows(pins, regions))

    # Clock pins
    flat = read_summary(arguments.summary, arguments.top)
    periods = {mode: read_periods(os.path.join(views, f"dpf_top.{mode}.sdc")) for mode in ("func", "shift")}
    clock_rows = []
    for clock in ("clk_core", "hclk"):
        pin = pins[clock]
        centre = f"{pin['edge']}, {axis(pin['edge'])} {along(pin):.2f}"
        clock_rows.append([[clock], [centre], [period_text(periods["func"][clock])],
                           [period_text(periods["shift"][clock])],
                           [f"{flat[(clock, 'slow')][0]:.3f}"], [f"{flat[(clock, 'fast')][0]:.3f}"],
                           [f"{flat[(clock, 'slow')][1]:.3f}"], [f"{flat[(clock, 'fast')][1]:.3f}"]])
    clock_table = table(f"Clock pins, {layout}",
                        ["Clock", "Pin centre (um)", "Func", "Shift", "Insertion ss", "Insertion ff",
                         "Skew ss", "Skew ff"], clock_rows)

    # Arrival and slew with the lanes as Liberty views
    arrivals = {}
    for corner in CORNERS:
        arrivals[corner] = read_rows(os.path.join(arguments.rows, f"lanes.{corner}.rows"), "lanes", corner, {
            "top_netlist": os.path.join(views, "dpf_top.v"),
            "sdc": os.path.join(views, "dpf_top.func.sdc"),
            "top_spef": os.path.join(views, f"dpf_top.{corner}.spef"),
            "lane_lib": os.path.join(arguments.lane, "views", f"dpf_lane_{corner}.lib")})
    lane_names = sorted(key[1] for key in arrivals["slow"] if key[0] == "lane")
    if len(lane_names) != 4:
        raise Failure(f"{len(lane_names)} lane clock pins in the lanes rows, not four")
    arrival_rows = []
    for clock in ("clk_core", "hclk"):
        names = {arrivals[corner].get(("reference", clock), (0, None))[1] for corner in CORNERS}
        if None in names or len(names) != 1:
            raise Failure(f"the reference register of {clock} is missing or differs between corners: {names}")
        arrival_rows.append([[f"{clock} reference register"]] +
                            [[f"{arrivals[corner][('reference', clock)][0]:.2f}"] for corner in CORNERS])
    for label, index in (("arrival", 0), ("slew", 1)):
        row = [[f"lane clock pins, {label}"]]
        for corner in CORNERS:
            if any(("lane", name) not in arrivals[corner] for name in lane_names):
                raise Failure(f"a lane clock pin is missing from the lanes rows of {corner}")
            row.append([span_text([arrivals[corner][("lane", name)][index] for name in lane_names], 2)])
        arrival_rows.append(row)
    arrival_table = table(f"Arrival and slew inside the block, {layout}",
                          ["Point", "ss", "tt", "ff"], arrival_rows)

    # Models' clock-tree paths against flat timing without derates
    path_rows, sessions = [], {}
    for corner in CORNERS:
        model = read_clock_tree_paths(os.path.join(views, f"dpf_top_{corner}.lib"), "clk_core")
        sessions[corner] = read_rows(os.path.join(arguments.rows, f"flat.{corner}.rows"), "flat", corner, {
            "top_netlist": os.path.join(views, "dpf_top.v"),
            "lane_netlist": os.path.join(views, "dpf_lane.v"),
            "sdc": os.path.join(views, "work", "dpf_top.func.check.sdc"),
            "top_spef": os.path.join(views, f"dpf_top.{corner}.spef"),
            "lane_spef": os.path.join(views, f"dpf_lane.{corner}.spef")})
        for side in ("min", "max"):
            if ("sink", "clk_core", side) not in sessions[corner]:
                raise Failure(f"no {side} clk_core sink in the flat rows of {corner}")
        path_rows.append([[CORNER_NAMES[corner]], [f"{model['min']:.3f}"],
                          [f"{sessions[corner][('sink', 'clk_core', 'min')][0]:.3f}"],
                          [f"{model['max']:.3f}"],
                          [f"{sessions[corner][('sink', 'clk_core', 'max')][0]:.3f}"]])
    path_table = table(f"``clk_core`` clock-tree paths against flat timing, {layout}",
                       ["Corner", "Model min", "Flat min", "Model max", "Flat max"], path_rows)

    # Header, then each table after the marker that the notes cut at
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(arguments.summary)))
    text = "\n".join([
        ".. Generated by make integration-tables (scripts/handoff/integration_tables.py), not edited by hand.",
        f".. Build: {layout}, final.odb sha256 {sha256(database)[:16]}, hand-off dpf_top_slow.lib sha256"
        f" {sha256(os.path.join(views, 'dpf_top_slow.lib'))[:16]}, flat timing summary of {stamp} UTC.",
        "",
        f".. |table layout| replace:: {layout}",
        "",
        MARKERS["pins"], "", pin_table, "",
        MARKERS["clocks"], "", clock_table, "",
        MARKERS["arrivals"], "", arrival_table, "",
        MARKERS["paths"], "", path_table, ""])
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out + ".new", "w") as channel:
        channel.write(text)
    os.replace(arguments.out + ".new", arguments.out)

    # Log of what each figure rests on
    print(f"integration tables: {arguments.out} for {layout}")
    for clock in ("clk_core", "hclk"):
        print(f"  {clock} reference register {arrivals['slow'][('reference', clock)][1]}")
    for corner in CORNERS:
        low, high = sessions[corner][("sink", "clk_core", "min")], sessions[corner][("sink", "clk_core", "max")]
        print(f"  flat {corner}: {sessions[corner][('sinks', 'clk_core')]} clk_core sinks,"
              f" earliest {low[1]} {low[0]:.4f}, latest {high[1]} {high[0]:.4f}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"integration tables: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
