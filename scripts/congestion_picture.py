#!/usr/bin/env python3
"""Draw the M6 congestion of a global route over its placed cells and macros, with the overflowing edges marked."""

import argparse
import csv
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Free tracks of a gcell on the mapped layer and their colour; a gcell with fewer free tracks than a bound
# takes its colour
HEAT = [(0, 0xd7301f, "overflow"), (1, 0xfc8d59, "full"), (2, 0xfdcc8a, "1 free"), (3, 0xfef0d9, "2 free")]
CELL_GROUPS = [
    ("crossbar output registers", re.compile(r"^u_xbar/(bank|lane)_data_q"), 0x1a9850),
    ("capsule data registers", re.compile(r"^u_capsule\d/(low|high)_q"), 0x66bd63),
    ("bank read registers", re.compile(r"^u_bank\d/rdo_"), 0x3288bd),
    ("hold buffers", re.compile(r"^hold\d"), 0xc51b7d),
    ("other cells", re.compile(r""), 0xbdbdbd),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Name, master and lower-left corner in um of every placed component."""
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    components = []
    inside = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return components


def read_straps(path, layer):
    """Power straps of one layer as boxes in um."""
    units = 1000
    stripe = re.compile(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    straps = []
    inside = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                for width, xa, ya, xb, yb in stripe.findall(line):
                    half = int(width) / 2
                    xb = xa if xb == "*" else xb
                    yb = ya if yb == "*" else yb
                    if ya == yb:
                        box = (int(xa), int(ya) - half, int(xb), int(ya) + half)
                    else:
                        box = (int(xa) - half, int(ya), int(xa) + half, int(yb))
                    straps.append(db.DBox(*(value / units for value in box)))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True, help="capacity and usage per gcell and layer")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global-routed stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--layer", default="M6", help="layer of the heat map")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    x0, y0, x1, y1 = args.window
    window = db.DBox(x0, y0, x1, y1)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")

    def shapes(index):
        return top.shapes(layout.layer(index, 0))

    # Heat map of the mapped layer, and the overflowing edges of every layer
    heat_layers = {bound: 10 + index for index, (bound, _, _) in enumerate(HEAT)}
    marks = {"horizontal": 30, "vertical": 31}
    ring_layer = 32
    overflows = 0
    with open(args.grid) as stream:
        for row in csv.DictReader(stream):
            box = db.DBox(*(float(row[name]) for name in ("x0", "y0", "x1", "y1")))
            if not box.overlaps(window):
                continue
            capacity, usage = float(row["capacity"]), float(row["usage"])
            if row["layer"] == args.layer:
                free = capacity - usage
                for bound, _, _ in HEAT:
                    if free < bound:
                        shapes(heat_layers[bound]).insert(box)
                        break
            if usage > capacity:
                overflows += 1
                half = 0.19
                if row["direction"] == "horizontal":
                    bar = db.DBox(box.right - half, box.bottom, box.right + half, box.top)
                else:
                    bar = db.DBox(box.left, box.top - half, box.right, box.top + half)
                shapes(marks[row["direction"]]).insert(bar)
                shapes(ring_layer).insert(box.enlarged(0.9, 0.9))
    if overflows == 0:
        sys.exit(f"congestion_picture: no overflowing edge of {args.grid} lies in the window")

    strap_layer = 33
    for box in read_straps(args.def_file, args.layer):
        if box.overlaps(window):
            shapes(strap_layer).insert(box & window)

    # Cells and macros
    sizes = read_sizes(args.lef)
    macro_layer = 40
    label_layer = 41
    for name, master, x, y in read_components(args.def_file):
        if master not in sizes:
            continue
        width, height = sizes[master]
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        if master.startswith("fakeram"):
            shapes(macro_layer).insert(box)
            label = name.split("/")[0]
            shapes(label_layer).insert(db.DText(label, db.DTrans(db.DVector(box.center().x, box.bottom + 3.0))))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        for index, (_, pattern, _) in enumerate(CELL_GROUPS):
            if pattern.search(name):
                shapes(20 + index).insert(box)
                break

    # Legend above the die
    legend_y = y1 - 1.0
    entries = [(heat_layers[bound], f"{args.layer} {text}") for bound, _, text in HEAT]
    entries += [(marks["horizontal"], "overflow, horizontal edge"), (marks["vertical"], "overflow, vertical edge")]
    entries += [(strap_layer, f"{args.layer} power strap")]
    entries += [(20 + index, text) for index, (text, _, _) in enumerate(CELL_GROUPS)]
    column_width = (x1 - x0) / 3
    for number, (layer_index, text) in enumerate(entries):
        column, line = number % 3, number // 3
        left = x0 + 1.0 + column * column_width
        top_y = legend_y - line * 2.4
        shapes(layer_index).insert(db.DBox(left, top_y - 1.4, left + 1.4, top_y))
        shapes(label_layer).insert(db.DText(text, db.DTrans(db.DVector(left + 2.0, top_y - 0.7))))
    if args.title:
        lines = (len(entries) + 2) // 3
        shapes(label_layer).insert(db.DText(args.title, db.DTrans(db.DVector(x0 + 1.0, legend_y - lines * 2.4 - 0.7))))

    # The view draws only a layout that it loads itself, so the shapes go through a temporary GDS
    with tempfile.TemporaryDirectory() as folder:
        gds = Path(folder) / "congestion.gds"
        layout.write(str(gds))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", "1.0")
        view.set_config("text-font", "0")
        view.load_layout(str(gds), False)
        view.clear_layers()

        def add(index, fill, frame=None, pattern=0, transparent=False, width=0):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index}/0@1"
            properties.fill_color = fill
            properties.frame_color = fill if frame is None else frame
            properties.dither_pattern = pattern
            properties.transparent = transparent
            properties.width = width
            view.insert_layer(view.end_layers(), properties)

        for bound, colour, _ in HEAT:
            add(heat_layers[bound], colour)
        for index, (_, _, colour) in enumerate(CELL_GROUPS):
            add(20 + index, colour, frame=colour, pattern=0)
        add(strap_layer, 0x525252, frame=0x525252)
        add(macro_layer, 0x737373, frame=0x252525, pattern=1, transparent=True, width=2)
        add(marks["horizontal"], 0xb2182b, frame=0x67001f)
        add(marks["vertical"], 0x2166ac, frame=0x053061)
        add(ring_layer, 0x000000, frame=0x000000, pattern=1, width=1)
        add(label_layer, 0x000000)
        view.max_hier()
        height = int(args.width * window.height() / window.width())
        view.save_image_with_options(args.output, args.width, height, 0, 1, 0, window, False)
    print(f"congestion_picture: {overflows} overflowing edges in the window, {args.output}")


if __name__ == "__main__":
    main()
