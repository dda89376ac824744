#!/usr/bin/env python3
"""Which nets use the tracks at the overflowing edges of a global route, by layer and by class of net."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACROS = ("fakeram",)
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Pin directions and sizes of every cell and macro."""
    directions = defaultdict(dict)
    sizes = {}
    offsets = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";")
            elif macro and pin and words[0] == "RECT" and pin not in offsets[macro]:
                offsets[macro][pin] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, sizes, offsets


def statements(path, section):
    """The statements of one DEF section, each joined into one string."""
    inside = False
    parts = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            parts.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(parts)
                parts = []


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_segments(routing):
    """Layer and end points of every wire segment in a net's routing text."""
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        text = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
        points = []
        last = None
        for x, y in POINT.findall(text):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        for start, end in zip(points, points[1:]):
            if start != end:
                yield layer, start, end


class Design:
    def __init__(self, def_path, directions, keep_routing=None):
        self.units = 1000
        self.grid = {}
        with open(def_path) as stream:
            for line in stream:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    self.units = int(match.group(1))
                match = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", line)
                if match:
                    self.grid[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                if line.startswith("COMPONENTS"):
                    break
        self.directions = directions

        self.instances = {}
        for entry in statements(def_path, "COMPONENTS"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                name, master, x, y = match.groups()
                self.instances[plain(name)] = (master, int(x) / self.units, int(y) / self.units)

        self.ports = {}
        for entry in statements(def_path, "PINS"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\S+)", entry)
            if match:
                self.ports[plain(match.group(1))] = match.group(3)

        # Power straps as layer, low and high edge across the layer's direction, in um
        self.straps = []
        stripe = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
        for entry in statements(def_path, "SPECIALNETS"):
            for layer, width, x0, y0, x1, y1 in stripe.findall(entry):
                half = int(width) / 2
                if y1 == "*" or int(y1) == int(y0):
                    low, high = int(y0) - half, int(y0) + half
                    extent = sorted((int(x0), int(x1) if x1 != "*" else int(x0)))
                else:
                    low, high = int(x0) - half, int(x0) + half
                    extent = sorted((int(y0), int(y1)))
                self.straps.append((layer, low / self.units, high / self.units,
                                    extent[0] / self.units, extent[1] / self.units))

        self.nets = {}
        self.uses = {}
        self.rules = {}
        self.pins_of = defaultdict(dict)
        for entry in statements(def_path, "NETS"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            name = plain(match.group(1))
            head, _, tail = entry.partition("+")
            connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = connections
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            self.uses[name] = use.group(1) if use else "SIGNAL"
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", entry)
            self.rules[name] = rule.group(1) if rule else None
            for inst, pin in connections:
                self.pins_of[inst][pin] = name
            if keep_routing is not None and "ROUTED" in tail:
                keep_routing(name, tail)

        self.memo_back = {}
        self.memo_forward = {}

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        master = self.instances.get(inst, ("?",))[0]
        return self.directions.get(master, {}).get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]


def tag(design, inst, pin=None):
    """Module and kind of a named instance or port, or None for a cell that repair or synthesis named."""
    if inst == "PIN":
        return ("port", re.sub(r"\[\d+\]$", "", pin))
    master = design.instances.get(inst, ("?",))[0]
    if master.startswith(MACROS):
        return (inst.split("/")[0], "SRAM")
    if not inst.startswith("u_") or "/" not in inst:
        return None
    module, rest = inst.split("/", 1)
    stem = re.sub(r"(\[\d+\])+|\$.*$", "", rest.split("/")[0])
    return (module, stem)


def sources(design, net, depth=14):
    """Named registers, macros and ports that drive a net, through the unnamed cells ahead of it."""
    key = (net, depth)
    if key in design.memo_back:
        return design.memo_back[key]
    design.memo_back[key] = frozenset()
    found = set()
    driver = design.driver(net)
    if driver:
        inst, pin = driver
        named = tag(design, inst, pin)
        if named:
            found.add(named)
        elif depth > 0:
            for input_pin, input_net in design.pins_of[inst].items():
                if design.direction(inst, input_pin) != "OUTPUT":
                    found |= sources(design, input_net, depth - 1)
    result = frozenset(found)
    design.memo_back[key] = result
    return result


def targets(design, net, depth=14):
    """Named registers, macros and ports that a net reaches, with the pin, through unnamed cells."""
    key = (net, depth)
    if key in design.memo_forward:
        return design.memo_forward[key]
    design.memo_forward[key] = frozenset()
    found = set()
    for inst, pin in design.loads(net):
        named = tag(design, inst, pin)
        if named:
            found.add(named + (pin,))
        elif depth > 0:
            for output_pin, output_net in design.pins_of[inst].items():
                if design.direction(inst, output_pin) == "OUTPUT":
                    found |= targets(design, output_net, depth - 1)
    result = frozenset(found)
    design.memo_forward[key] = result
    return result


def pin_places(design, net, offsets):
    """Places of a net's pins in um: cell pins at their cell, macro pins from the LEF."""
    places = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN" or inst not in design.instances:
            continue
        master, x, y = design.instances[inst]
        dx, dy = offsets.get(master, {}).get(pin, (0.0, 0.0))
        places.append((x + dx, y + dy))
    return places


def on_hold_chain(design, net):
    return any(inst.startswith("hold") for inst, _ in design.nets.get(net, []))


def classify(design, net):
    """Class of a net from the registers, macros and ports at its ends, and a detail such as the SRAM it ends at."""
    if design.uses.get(net) == "CLOCK" or any(pin in CLOCK_PINS for _, pin in design.nets.get(net, [])):
        return "clock", ""
    ends = targets(design, net)
    data_ends = {end for end in ends if end[2] not in SCAN_PINS}
    if (ends and not data_ends) or (not ends and all(pin in SCAN_PINS for _, pin in design.loads(net))):
        return "scan", ""
    starts = sources(design, net)
    start_modules = {module for module, _ in starts}
    end_modules = {module for module, _, _ in data_ends}
    srams = sorted({module for module, kind, _ in data_ends if kind == "SRAM"})
    end_stems = {stem for module, stem, _ in data_ends if module == "u_xbar"}

    if any(module.startswith("u_wdata") for module in srams):
        return "write-data rows to u_wdata", ",".join(srams)
    if any(module.startswith("u_bank") for module in srams):
        pins = {pin.split("[")[0] for module, kind, pin in data_ends if kind == "SRAM"}
        name = "bank write rows to u_bank" if pins <= {"wd_in", "w_mask_in"} else "bank control to u_bank"
        return name, ",".join(srams)
    if end_stems & {"bank_data_q", "lane_data_q"} and any(module.startswith("u_capsule") for module in start_modules):
        return "capsule data to crossbar registers", ",".join(sorted(end_stems & {"bank_data_q", "lane_data_q"}))
    if ("u_bank0", "SRAM") in starts or any(kind == "SRAM" and module.startswith("u_bank") for module, kind in starts):
        return "bank read data to read registers", ",".join(sorted(m for m, k in starts if k == "SRAM"))
    if any(module.startswith("u_bank") for module in start_modules):
        return "bank read registers to lanes", ",".join(sorted(m for m in start_modules if m.startswith("u_bank")))
    if any(module.startswith("u_wdata") for module in start_modules):
        return "write-data buffer read data", ""
    for modules in (start_modules, end_modules):
        for prefix, name in (("u_xbar", "crossbar control"), ("u_capsule", "capsule"), ("u_sched", "scheduler"),
                             ("u_cpl", "completion"), ("u_tx", "lanes"), ("u_rx", "lanes"), ("u_ring", "ring")):
            if any(module.startswith(prefix) for module in modules):
                return name, ""
    return "other", ""


class Edges:
    """Gcell edges of interest, indexed by layer and by the row or column they lie in."""

    def __init__(self, design):
        self.design = design
        self.by_line = defaultdict(list)
        self.info = {}
        x0, self.x_count, self.x_step = design.grid["X"]
        y0, self.y_count, self.y_step = design.grid["Y"]

    def add(self, key, layer, x_index, y_index):
        if key in self.info:
            return
        self.info[key] = (layer, x_index, y_index)
        if layer in HORIZONTAL:
            self.by_line[(layer, y_index)].append(((x_index + 1) * self.x_step, key))
        else:
            self.by_line[(layer, x_index)].append(((y_index + 1) * self.y_step, key))

    def row(self, y):
        return min(y // self.y_step, self.y_count - 1)

    def column(self, x):
        return min(x // self.x_step, self.x_count - 1)

    def crossed_by_box(self, layer, x0, y0, x1, y1):
        """Edges that a guide box crosses: it covers the gcells on both sides of the edge."""
        found = []
        if layer in HORIZONTAL:
            for row in range(self.row(y0), self.row(y1 - 1) + 1):
                for line, key in self.by_line.get((layer, row), ()):
                    if x0 < line < x1:
                        found.append(key)
        elif layer in VERTICAL:
            for column in range(self.column(x0), self.column(x1 - 1) + 1):
                for line, key in self.by_line.get((layer, column), ()):
                    if y0 < line < y1:
                        found.append(key)
        return found

    def crossed_by_wire(self, layer, start, end):
        """Edges that a routed wire crosses: it runs across the edge's line inside the edge's gcell row or column."""
        found = []
        (xa, ya), (xb, yb) = start, end
        if layer in HORIZONTAL and ya == yb:
            low, high = min(xa, xb), max(xa, xb)
            for line, key in self.by_line.get((layer, self.row(ya)), ()):
                if low < line < high:
                    found.append(key)
        elif layer in VERTICAL and xa == xb:
            low, high = min(ya, yb), max(ya, yb)
            for line, key in self.by_line.get((layer, self.column(xa)), ()):
                if low < line < high:
                    found.append(key)
        return found


def read_grid(path):
    grid = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            key = (row["layer"], int(row["x_index"]), int(row["y_index"]))
            grid[key] = {name: float(row[name]) for name in ("x0", "y0", "x1", "y1", "capacity", "usage")}
    return grid


def read_report(path):
    violations = []
    text = Path(path).read_text()
    for block in re.split(r"^violation type:", text, flags=re.M)[1:]:
        kind = block.split("\n", 1)[0].strip()
        nets = re.search(r"srcs:(.*)", block)
        counts = re.search(r"capacity:(\d+)\s+usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not (nets and counts and box):
            sys.exit(f"congestion_breakdown: cannot read the violation {block[:120]!r} in {path}")
        violations.append({
            "kind": kind,
            "nets": {plain(word[4:]) for word in nets.group(1).split() if word.startswith("net:")},
            "capacity": int(counts.group(1)),
            "usage": int(counts.group(2)),
            "box": tuple(float(value) for value in box.groups()),
        })
    return violations


def strap_width(design, layer, cell):
    """Width of the power straps of a layer that run through a gcell along the layer's direction, in um."""
    if layer in HORIZONTAL:
        low, high, start, end = cell["y0"], cell["y1"], cell["x0"], cell["x1"]
    else:
        low, high, start, end = cell["x0"], cell["x1"], cell["y0"], cell["y1"]
    width = 0.0
    for strap_layer, strap_low, strap_high, strap_start, strap_end in design.straps:
        if strap_layer == layer and strap_start < end and strap_end > start:
            width += max(0.0, min(high, strap_high) - max(low, strap_low))
    return width


def place(x, macros):
    """Where an x coordinate lies along the macro row."""
    for name, (west, east) in macros.items():
        if abs(x - west) < 0.6:
            return f"{name} west edge"
        if abs(x - east) < 0.6:
            return f"{name} east edge"
        if west < x < east:
            return f"over {name}"
    for (name, (west, _)), (_, (_, east)) in zip(list(macros.items())[1:], list(macros.items())[:-1]):
        if east < x < west:
            return f"channel of {name}"
    return "band"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True, help="capacity and usage per gcell and layer")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global-routed stage")
    parser.add_argument("--routed-def", help="routed DEF whose wires are counted at the same edges")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--around", type=int, default=2, help="gcells on each side of an edge that count as around it")
    parser.add_argument("--row", nargs=2, type=float, default=(75.84, 162.0), metavar=("SOUTH", "NORTH"),
                        help="extent of the macro row for the cuts across it, in um")
    parser.add_argument("--output", required=True)
    parser.add_argument("--nets", help="CSV of every net at the overflowing edges")
    args = parser.parse_args()

    directions, sizes, offsets = read_lefs(args.lef)
    design = Design(args.def_file, directions)
    grid = read_grid(args.grid)
    violations = read_report(args.report)
    if not violations:
        sys.exit(f"congestion_breakdown: {args.report} lists no violation")

    macros = {}
    for name, (master, x, y) in design.instances.items():
        if master.startswith(MACROS) and y >= args.row[0] - 0.01:
            macros[name.split("/")[0]] = (x, x + sizes[master][0])
    macros = dict(sorted(macros.items(), key=lambda item: item[1][0]))

    # Overflowing edges, checked against the report
    overflows = sorted(key for key, cell in grid.items() if cell["usage"] > cell["capacity"])
    for violation in violations:
        x0, y0 = violation["box"][:2]
        match = [key for key in overflows if abs(grid[key]["x0"] - x0) < 0.001 and abs(grid[key]["y0"] - y0) < 0.001]
        if len(match) != 1:
            sys.exit(f"congestion_breakdown: the violation at {violation['box']} matches {len(match)} overflowing edges")
        violation["key"] = match[0]
    if len(overflows) != len(violations):
        sys.exit(f"congestion_breakdown: {len(overflows)} overflowing edges in the grid, {len(violations)} in the report")

    edges = Edges(design)
    around = {}
    for layer, xi, yi in overflows:
        edges.add((layer, xi, yi), layer, xi, yi)
        for near_layer in SIGNAL_LAYERS:
            for dx in range(-args.around, args.around + 1):
                for dy in range(-args.around, args.around + 1):
                    key = (near_layer, xi + dx, yi + dy)
                    if key in grid:
                        edges.add(key, *key)
                        around.setdefault(key, set()).add((layer, xi, yi))

    # Cuts across the macro row at each overflowing column of horizontal edges
    cut_columns = sorted({xi for layer, xi, yi in overflows if layer in HORIZONTAL})
    rows = [yi for yi in range(edges.y_count) if args.row[0] <= yi * edges.y_step / design.units < args.row[1]]
    for xi in cut_columns:
        for layer in HORIZONTAL:
            for yi in rows:
                if (layer, xi, yi) in grid:
                    edges.add((layer, xi, yi), layer, xi, yi)

    # Nets on every edge of interest, from the guide
    crossing = defaultdict(set)
    net = None
    with open(args.guide) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = plain(words[0])
            elif len(words) == 5:
                for key in edges.crossed_by_box(words[4], *(int(value) for value in words[:4])):
                    crossing[key].add(net)

    # The report names the nets of every layer of the edge's direction
    for violation in violations:
        layer, xi, yi = violation["key"]
        same = HORIZONTAL if layer in HORIZONTAL else VERTICAL
        found = set().union(*(crossing[(other, xi, yi)] for other in same))
        if found != violation["nets"]:
            sys.exit(f"congestion_breakdown: the guide gives {len(found)} nets at {violation['key']}, "
                     f"the report {len(violation['nets'])}")

    classes = {}

    def class_of(name):
        if name not in classes:
            classes[name] = classify(design, name)
        return classes[name]

    def tracks(name):
        return 2 if design.rules.get(name) else 1

    lines = []
    say = lines.append

    # Overflowing edges
    say(f"Overflowing gcell edges of {args.report}")
    say(f"gcells of {edges.x_step / design.units:.2f} um; an edge at gcell (x, y) runs to gcell (x + 1, y) on a "
        "horizontal layer and to (x, y + 1) on a vertical one")
    say("tracks is the grid's track count, strap the width of power straps through the gcell in um, held the "
        "tracks that blockages, straps and the reserve take, nets the tracks that the guide's nets take (two for "
        "a net on the clock tree's wide rule), hold the nets on hold-buffer chains")
    say("")
    header = (f"{'edge':>12} {'line um':>16} {'layer':>5} {'where':<20} {'tracks':>6} {'strap':>5} {'held':>5} "
              f"{'nets':>5} {'hold':>4} {'over':>5}  classes")
    say(header)
    for key in overflows:
        layer, xi, yi = key
        cell = grid[key]
        nets = crossing[key]
        used = sum(tracks(name) for name in nets)
        held = cell["usage"] - used
        if layer in HORIZONTAL:
            line = f"x {cell['x1']:.2f} y {cell['y0']:.2f}"
            where = place(cell["x1"] - 0.3, macros)
        else:
            line = f"y {cell['y1']:.2f} x {cell['x0']:.2f}"
            where = place((cell["x0"] + cell["x1"]) / 2, macros)
        counts = Counter(class_of(name)[0] for name in nets)
        text = ", ".join(f"{count} {name}" for name, count in counts.most_common())
        say(f"{xi:>5},{yi:<6} {line:>16} {layer:>5} {where:<20} {cell['capacity']:>6g} "
            f"{strap_width(design, layer, cell):>5.3f} {held:>5g} {used:>5} "
            f"{sum(1 for name in nets if on_hold_chain(design, name)):>4} "
            f"{cell['usage'] - cell['capacity']:>5g}  {text}")

    # Groups of overflowing edges and the gcells around them
    groups = defaultdict(list)
    for key in overflows:
        layer, xi, yi = key
        cell = grid[key]
        where = place(cell["x1"] - 0.3, macros) if layer in HORIZONTAL else place((cell["x0"] + cell["x1"]) / 2, macros)
        groups[(where, "horizontal" if layer in HORIZONTAL else "vertical")].append(key)

    say("")
    say(f"Around each group of overflowing edges: every edge within {args.around} gcells of one of them, by layer")
    for (where, direction), members in groups.items():
        near = {key for key, owners in around.items() if owners & set(members)}
        say("")
        rows_of = sorted({yi for _, _, yi in members})
        say(f"{where}, {direction} overflow, {len(members)} edges in gcell rows {rows_of[0]} to {rows_of[-1]}")
        say(f"{'layer':>5} {'edges':>5} {'tracks':>6} {'held':>6} {'nets':>6} {'free':>6} {'over':>5}  classes (net crossings)")
        for layer in SIGNAL_LAYERS:
            keys = [key for key in near if key[0] == layer]
            if not keys:
                continue
            total = sum(grid[key]["capacity"] for key in keys)
            used = sum(tracks(name) for key in keys for name in crossing[key])
            held = sum(grid[key]["usage"] for key in keys) - used
            free = sum(max(0.0, grid[key]["capacity"] - grid[key]["usage"]) for key in keys)
            over = sum(max(0.0, grid[key]["usage"] - grid[key]["capacity"]) for key in keys)
            counts = Counter(class_of(name)[0] for key in keys for name in crossing[key])
            text = ", ".join(f"{count} {name}" for name, count in counts.most_common())
            say(f"{layer:>5} {len(keys):>5} {total:>6g} {held:>6g} {used:>6} {free:>6g} {over:>5g}  {text}")

    # Cuts across the macro row
    say("")
    say(f"Cuts across the macro row (y {args.row[0]:g} to {args.row[1]:g} um) at the columns of horizontal overflow")
    for xi in cut_columns:
        x_line = (xi + 1) * edges.x_step / design.units
        say("")
        say(f"x = {x_line:.2f} um ({place(x_line - 0.3, macros)}), {len(rows)} gcell rows")
        say(f"{'layer':>5} {'tracks':>6} {'held':>6} {'nets':>6} {'free':>6} {'over':>5}")
        cut_nets = set()
        for layer in ("M2", "M4", "M6"):
            keys = [(layer, xi, yi) for yi in rows if (layer, xi, yi) in grid]
            total = sum(grid[key]["capacity"] for key in keys)
            used = sum(tracks(name) for key in keys for name in crossing[key])
            held = sum(grid[key]["usage"] for key in keys) - used
            free = sum(max(0.0, grid[key]["capacity"] - grid[key]["usage"]) for key in keys)
            over = sum(max(0.0, grid[key]["usage"] - grid[key]["capacity"]) for key in keys)
            say(f"{layer:>5} {total:>6g} {held:>6g} {used:>6} {free:>6g} {over:>5g}")
            cut_nets |= {(name, layer) for key in keys for name in crossing[key]}
        say("M6 by band of 15 gcell rows (8.55 um) up the cut:")
        for first in range(0, len(rows), 15):
            band = rows[first:first + 15]
            keys = [("M6", xi, yi) for yi in band]
            total = sum(grid[key]["capacity"] for key in keys)
            used = sum(grid[key]["usage"] for key in keys)
            full = sum(1 for key in keys if grid[key]["usage"] >= grid[key]["capacity"])
            say(f"  y {grid[keys[0]]['y0']:6.2f} to {grid[keys[-1]]['y1']:6.2f}: {total:>4g} tracks, "
                f"{total - used:>3g} free, {full:>2} of {len(band)} rows full")
        strap_rows = [yi for yi in rows if strap_width(design, "M6", grid[("M6", xi, yi)]) > 0]
        clear_rows = [yi for yi in rows if yi not in strap_rows]
        clear_held = sum(grid[("M6", xi, yi)]["usage"] for yi in clear_rows) - \
            sum(tracks(name) for yi in clear_rows for name in crossing[("M6", xi, yi)])
        strap_held = sum(grid[("M6", xi, yi)]["usage"] for yi in strap_rows) - \
            sum(tracks(name) for yi in strap_rows for name in crossing[("M6", xi, yi)])
        reserve = clear_held / len(clear_rows)
        say(f"M6 held: {clear_held:g} in the {len(clear_rows)} rows without a strap ({reserve:.2f} a row, the "
            f"reserve), {strap_held:g} in the {len(strap_rows)} rows with one, so about "
            f"{reserve * len(rows):.0f} reserve and {strap_held - reserve * len(strap_rows):.0f} straps")
        counts = Counter(class_of(name) for name, _ in cut_nets)
        hold = Counter(class_of(name) for name, _ in cut_nets if on_hold_chain(design, name))
        under = Counter(class_of(name) for name, _ in cut_nets
                        if any(y < args.row[0] for _, y in pin_places(design, name, offsets)))
        say(f"{len(cut_nets)} net crossings by class and SRAM, with those on hold-buffer chains and those "
            f"with a pin south of the row:")
        say(f"  {'nets':>5} {'hold':>5} {'south':>5}  class")
        for key, count in sorted(counts.items(), key=lambda item: -item[1]):
            name, detail = key
            say(f"  {count:>5} {hold[key]:>5} {under[key]:>5}  {name}{' (' + detail + ')' if detail else ''}")
        say(f"  {len(cut_nets):>5} {sum(hold.values()):>5} {sum(under.values()):>5}  all")

    # The same edges in the routed layout
    if args.routed_def:
        routed = defaultdict(set)

        def keep(name, routing):
            for layer, start, end in wire_segments(routing):
                for key in edges.crossed_by_wire(layer, start, end):
                    routed[key].add(name)

        final = Design(args.routed_def, directions, keep_routing=keep)
        say("")
        say(f"Nets whose routed wires cross the same edges in {args.routed_def}")
        say(f"{'edge':>12} {'layer':>5} {'guide':>5} {'routed':>6} {'same':>5}  routed classes")
        for key in overflows:
            found = routed[key]
            counts = Counter(classify(final, name)[0] for name in found)
            text = ", ".join(f"{count} {name}" for name, count in counts.most_common())
            say(f"{key[1]:>5},{key[2]:<6} {key[0]:>5} {len(crossing[key]):>5} {len(found):>6} "
                f"{len(found & crossing[key]):>5}  {text}")
        for xi in cut_columns:
            x_line = (xi + 1) * edges.x_step / design.units
            parts = []
            for layer in ("M2", "M4", "M6"):
                keys = [(layer, xi, yi) for yi in rows]
                guide_count = sum(len(crossing[key]) for key in keys)
                routed_count = sum(len(routed[key]) for key in keys)
                parts.append(f"{layer} {guide_count} in the guide, {routed_count} routed")
            say(f"cut at x = {x_line:.2f} um: " + "; ".join(parts))

    if args.nets:
        with open(args.nets, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["layer", "x_index", "y_index", "net", "class", "sram", "hold_chain", "tracks"])
            for key in overflows:
                for name in sorted(crossing[key]):
                    name_class, detail = class_of(name)
                    writer.writerow([*key, name, name_class, detail, int(on_hold_chain(design, name)), tracks(name)])

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
