#!/usr/bin/env python3
"""Check the placed design and the flow's settings against the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Targets of the NQS specification and plan (Floorplan, Pins, Scan), and the
# specification's SLVT limit
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 8.0
ASPECT_RANGE = (1.8, 2.2)
BANK_CHANNEL_MIN = 10.0
WDATA_CHANNEL_MIN = 12.0
SLVT_SHARE_MAX = 32.0
TOP_SIGNAL_LAYER = 7
BOTTOM_SIGNAL_LAYER = 2
CHAIN_DOMAINS = ["core", "core", "core", "core", "tx", "rx0", "rx1", "ring"]
CLOCK_ROOTS = {"u_core_mux": "core", "u_tx_mux": "tx", "u_tx90_mux": "tx",
               "u_rx0_mux": "rx0", "u_rx1_mux": "rx1", "u_ring_mux": "ring"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
BANK = "fakeram_256x128"
WDATA = "fakeram7_256x256"
CONTEXT = "fakeram_256x64"
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    sizes, directions, classes = {}, defaultdict(dict), {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions, classes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[plain(name)] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[plain(match.group(1))] = (match.group(2), "UNPLACED", None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[plain(name.group(1))] = {
            "net": plain(name.group(2)),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in connections]

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if match:
                    blockages.append(tuple(int(value) / units for value in match.groups()))

    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    return die, components, pins, nets, blockages, rows


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, directions, classes = read_lefs(args.lef)
    die, components, pins, nets, blockages, rows = read_def(args.def_file)
    report = Report()

    # Outline and core
    width, height = die[2] - die[0], die[3] - die[1]
    core = (min(x for x, _ in rows), min(y for _, y in rows))
    margin = float(settings["CORE_MARGIN"])
    core_box = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    report.check("outline", ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
                 f"{width:.2f} x {height:.2f} um, aspect {width / height:.2f}")
    report.check("core", abs(core[0] - core_box[0]) < 0.01 and abs(core[1] - core_box[1]) < 0.01,
                 f"rows start at {core[0]:.2f}, {core[1]:.2f} um")

    # Utilization: placed cells and macros over the core
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    cell_area = macro_area = 0.0
    unplaced = []
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes:
            report.check("cell views", False, f"no LEF size for {master}")
            return 1
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master, "").startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
        if status == "UNPLACED":
            unplaced.append(name)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")
    cells = [value[0] for value in components.values() if not classes.get(value[0], "").startswith("BLOCK")]
    slvt = 100.0 * sum(master.endswith("_SL") for master in cells) / len(cells)
    report.check("SLVT share", slvt <= SLVT_SHARE_MAX, f"{slvt:.1f}% of {len(cells)} cells, at most {SLVT_SHARE_MAX:.0f}%")
    report.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                 f"{utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, core {core_area:.0f} um2), "
                 f"target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_BAND:.0f}%")

    # Macros: order, orientation, edges, channels and keep-outs
    macros = {name: value for name, value in components.items() if value[0] in (BANK, WDATA, CONTEXT)}

    def index_of(name, stem):
        match = re.search(stem + r"(\d+)", name)
        return int(match.group(1)) if match else 99

    row_macros = sorted([n for n, v in macros.items() if v[0] == BANK], key=lambda n: index_of(n, "u_bank")) + \
        sorted([n for n, v in macros.items() if v[0] == WDATA], key=lambda n: index_of(n, "u_wdata"))
    contexts = [n for n, v in macros.items() if v[0] == CONTEXT]
    report.check("macro count", len(row_macros) == 6 and len(contexts) == 1,
                 f"{len(row_macros)} in the north row, {len(contexts)} context macro")
    if len(row_macros) != 6 or len(contexts) != 1:
        return 1

    turned = [n for n, v in macros.items() if v[4] not in ("N", "FN")]
    report.check("macro orientation", not turned, "all R0 or MY" if not turned else "turned: " + " ".join(turned))
    fixed = [n for n, v in macros.items() if v[1] not in ("FIXED", "COVER")]
    report.check("macros fixed", not fixed, "all fixed" if not fixed else "movable: " + " ".join(fixed))

    xs = [macros[name][2] for name in row_macros]
    report.check("macro order", xs == sorted(xs), "B0..B3, D0, D1 from west to east")
    flush = [name for name in row_macros if abs(macros[name][3] + sizes[macros[name][0]][1] - core_box[3]) > 0.05]
    report.check("north row flush", not flush, "every row macro touches the north core edge" if not flush else " ".join(flush))
    context = macros[contexts[0]]
    report.check("context macro", abs(context[3] - core_box[1]) <= 0.05 and context[2] > (core_box[0] + core_box[2]) / 2,
                 f"at {context[2]:.2f}, {context[3]:.2f} um, south edge, east of centre")

    # Each row macro's pins face west (R0) or east (MY); its channel lies on that side
    previous_edge = core_box[0]
    narrow = []
    for position, name in enumerate(row_macros):
        master, _, x, y, orient = macros[name]
        need = float(settings["BANK_CHANNEL"] if master == BANK else settings["WDATA_CHANNEL"])
        target = BANK_CHANNEL_MIN if master == BANK else WDATA_CHANNEL_MIN
        if orient == "N":
            gap = x - previous_edge if position > 0 else float(settings["WEST_BAND"]) + need
        else:
            following = macros[row_macros[position + 1]][2] if position + 1 < len(row_macros) else core_box[2]
            gap = following - (x + sizes[master][0])
        if need < target or gap < need - 0.06:
            narrow.append(f"{name} {gap:.2f} um (setting {need:g}, plan {target:g})")
        previous_edge = x + sizes[master][0]
    report.check("pin channels", not narrow, "each macro has its channel on its pin side" if not narrow else "; ".join(narrow))

    halo = float(settings["MACRO_HALO"])
    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if name in macros or x is None:
            continue
        w, h = sizes[master]
        for macro_name, (macro_master, _, mx, my, _) in macros.items():
            mw, mh = sizes[macro_master]
            if x < mx + mw + halo - 0.001 and mx - halo < x + w - 0.001 and \
                    y < my + mh + halo - 0.001 and my - halo < y + h - 0.001:
                intruders.append(f"{name} at {macro_name}")
                break
    report.check("macro keep-out", not intruders,
                 f"no cell within {halo:g} um of a macro" if not intruders else f"{len(intruders)} cells, first {intruders[0]}")

    blocked = 0
    for name in row_macros[1:]:
        master, _, x, y, orient = macros[name]
        channel_x = x - 1.0 if orient == "N" else x + sizes[master][0] + 1.0
        if any(b[0] <= channel_x <= b[2] and b[1] <= y + 1.0 <= b[3] for b in blockages):
            blocked += 1
    report.check("channel blockages", blocked == len(row_macros) - 1,
                 f"{blocked} of {len(row_macros) - 1} channels between macros carry a placement blockage")

    # Pins: edge, layer and order
    def edge_of(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    def expected_edge(name):
        if name.startswith("te"):
            return "west"
        if name.startswith("ring_"):
            return "north"
        if name.startswith(("tx", "rx")):
            return "east"
        if name.startswith(("core_", "scan_")):
            return "south"
        return None

    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    wrong_edge, wrong_layer, unknown = [], [], []
    for name, pin in signal_pins.items():
        edge = expected_edge(name)
        if edge is None:
            unknown.append(name)
            continue
        if pin["x"] is None or edge_of(pin) != edge:
            wrong_edge.append(name)
        if pin["layer"] not in EDGE_LAYERS[edge]:
            wrong_layer.append(f"{name} on {pin['layer']}")
    problems = ([f"on the wrong edge: {' '.join(wrong_edge[:5])}"] if wrong_edge else []) + \
        ([f"no edge known: {' '.join(unknown[:5])}"] if unknown else [])
    report.check("pin edges", not problems,
                 "; ".join(problems) if problems else f"{len(signal_pins)} pins on their edges")
    report.check("pin layers", not wrong_layer, "west and east on M4/M6, north and south on M5/M7"
                 if not wrong_layer else " ".join(wrong_layer[:5]))

    order = []
    for port in range(4):
        ys = [pin["y"] for name, pin in signal_pins.items() if name.startswith(f"te{port}_")]
        order.append((min(ys), max(ys)))
    te_ok = all(order[p][0] > order[p + 1][1] for p in range(3))
    report.check("te order", te_ok, "te0 northmost, each port's pins above the next port's")

    middle_y = (die[1] + die[3]) / 2
    lanes_ok = []
    for lane in ("tx0", "tx1", "rx0", "rx1"):
        lane_pins = sorted((pin["y"], name) for name, pin in signal_pins.items()
                           if re.match(lane + r"_(data|frame|clk)", name))
        names = [name for _, name in lane_pins]
        centre = names.index(f"{lane}_clk") if f"{lane}_clk" in names else -1
        half_ok = all(y > middle_y for y, _ in lane_pins) if lane.startswith("tx") else all(y < middle_y for y, _ in lane_pins)
        lanes_ok.append(len(names) == 67 and centre == 33 and half_ok)
    report.check("lane pins", all(lanes_ok), "each lane's clock pin in the middle of its 66 pins, tx north, rx south")

    clock = signal_pins.get("core_clk")
    centre_x = (core_box[0] + core_box[2]) / 2
    report.check("core clock pin", clock is not None and abs(clock["x"] - centre_x) <= float(settings["EDGE_PIN_PITCH"]),
                 f"at x = {clock['x']:.3f} um, centre {centre_x:.3f} um" if clock else "missing")

    # Routing layers of the settings
    layers_ok = True
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = (layer_number(name) for name in settings[key].split("-"))
        layers_ok &= low >= BOTTOM_SIGNAL_LAYER and high <= TOP_SIGNAL_LAYER
    report.check("routing layers", layers_ok, f"signals {settings['SIGNAL_LAYERS']}, clocks {settings['CLOCK_LAYERS']}, "
                 f"top M{TOP_SIGNAL_LAYER}")

    # Scan chains
    pin_of = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_of[inst][pin] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return pins.get(pin, {}).get("direction") == "INPUT"
        return directions.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"

    def driver(net):
        for inst, pin in nets.get(net, []):
            if is_output(inst, pin):
                return inst, pin
        return None, None

    def reach(net):
        """Loads of a net, seen through buffers and inverters, which timing repair puts on scan links."""
        found, stack, visited = [], [net], set()
        while stack:
            current = stack.pop()
            if current in visited or current is None:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                if is_output(inst, pin):
                    continue
                if inst != "PIN" and components[inst][0].startswith(("BUF", "HB", "INV")) and pin == "A":
                    stack.append(pin_of[inst].get("Y"))
                else:
                    found.append((inst, pin))
        return found

    def clock_domain(inst):
        net = pin_of[inst].get("CLK")
        for _ in range(64):
            source, pin = driver(net)
            if source is None or source == "PIN":
                return f"port {pin}"
            for root, domain in CLOCK_ROOTS.items():
                if source.startswith(f"u_clocks/{root}"):
                    return domain
            master = components[source][0]
            kind = next((prefix for prefix in sorted(PASS_THROUGH, key=len, reverse=True) if master.startswith(prefix)), None)
            if kind is None:
                return f"cell {source}"
            net = pin_of[source].get(PASS_THROUGH[kind][0])
        return "too deep"

    def first_stage(inst):
        match = re.match(r"^(.*u_sync[^/]*)/", inst)
        if not match:
            return False
        source, _ = driver(pin_of[inst].get("D"))
        return source is None or source == "PIN" or not source.startswith(match.group(1) + "/")

    scan_flops = {name for name, value in components.items() if value[0].startswith("SDF")}
    seen = set()
    chain_lengths = []
    for index, domain in enumerate(CHAIN_DOMAINS):
        chain, problem = [], None
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        while problem is None:
            loads = reach(net)
            if chain and ("PIN", f"scan_out[{index}]") in loads:
                break
            scan_inputs = [inst for inst, pin in loads if pin == "SI" and components[inst][0].startswith("SDF")]
            if len(scan_inputs) != 1:
                problem = f"after {chain[-1] if chain else 'scan_in'} come {len(scan_inputs)} scan inputs"
            elif scan_inputs[0] in chain or scan_inputs[0] in seen:
                problem = f"{scan_inputs[0]} is reached twice"
            else:
                chain.append(scan_inputs[0])
                net = pin_of[scan_inputs[0]].get("QN")
        if problem is None:
            domains = {clock_domain(inst) for inst in chain}
            falling = [components[inst][0].startswith("SDFL") for inst in chain]
            if domains != {domain}:
                problem = f"clocks {' '.join(sorted(domains))}, expected {domain}"
            elif falling != sorted(falling, reverse=True):
                problem = "a falling-edge flop follows a rising-edge one"
            elif first_stage(chain[-1]):
                problem = f"ends on the synchronizer stage {chain[-1]}"
        seen |= set(chain)
        chain_lengths.append(len(chain))
        report.check(f"chain {index}", problem is None, f"{len(chain)} flops, {domain}" if problem is None else problem)

    missing = scan_flops - seen
    report.check("every scan flop chained", not missing,
                 f"{len(scan_flops)} scan flops in {len(CHAIN_DOMAINS)} chains" if not missing
                 else f"{len(missing)} left out, first {sorted(missing)[0]}")
    core_lengths = chain_lengths[:4]
    report.check("core chains balanced", max(core_lengths) - min(core_lengths) <= 1,
                 "lengths " + " ".join(str(length) for length in core_lengths))

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
