#!/usr/bin/env python3
"""Hold cells, standard-cell area and workload power of a final layout, split by cause."""

import argparse
import collections
import csv
import gzip
import math
import os
import re
import subprocess
import sys
import tomllib
import types
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from cell_models import read_cells  # noqa: E402
from design_stats import FILL_PATTERN, TAP_PATTERN, read_def, read_lefs  # noqa: E402
from listed_runs import PASSING, judge, read_rows  # noqa: E402
from netlist import Netlist  # noqa: E402

# Hold cells are the buffers that timing repair inserts for hold, named
# hold<N> (the tree stage, global routing, the ECO stages and the repair of an
# ECO patch), and the delay cells that the tree stage puts in front of the scan
# input behind each forwarded-clock register, named scan_hold<N>. No other step
# uses these names. The delay cells in the clock network (scan clock alignment
# at the clock muxes, SRAM clock pins, forwarded-clock aim) are clock cells.
HOLD_NAME = re.compile(r"^(hold|scan_hold)\d+$")
TIE_PATTERN = re.compile(r"^TIE(HI|LO)")
BUFFER_PATTERN = re.compile(r"^(BUF|HB|INV|CKINV)")
# Cells added by a functional ECO carry this prefix (eco_bank0_stay_and, eco2_117)
ECO_NAME = re.compile(r"^eco")
RECEIVE_PORT = re.compile(r"^rx\d+_(data|frame)")
HELD_PORTS = ("scan_en", "scan_mode")

HOLD_CLASSES = {
    "macro_input": "macro input",
    "scan_link": "scan link",
    "register": "register to register",
    "receive_input": "input port, rx data and frame",
    "other_input": "input port, other",
    "output_port": "other: register to output port",
    "reset_pin": "other: asynchronous reset pin",
    "no_load": "other: drives nothing",
    "unclassified": "unclassified",
}
MODES = ("both", "func", "shift", "neither")
SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")]

AREA_ROWS = {
    "logic": "logic from synthesis",
    "eco": "functional ECO logic",
    "scan_mux": "scan muxes (SDF over plain flop)",
    "held_tree": "scan enable and scan mode trees",
    "clock": "clock tree, clock gates and clock muxes",
    "hold": "hold cells",
    "port": "port buffers",
    "repair": "repair (buffers, rebuilt logic)",
    "tap_tie": "taps and ties",
}


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def family(name):
    return re.sub(r"\d+", "#", name.split("/")[-1])


class Design:
    """Connectivity of the final netlist with the kit's pin directions."""

    def __init__(self, netlist, cells, held_ports):
        self.netlist = netlist
        self.cells = cells
        self.instances = netlist.instances
        self.held_ports = set(held_ports)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell.direction(base_pin(pin))
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise ValueError(f"{name}/{pin} ({master}) has no direction in the Liberty")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        self.sources = {}
        self.endpoints = {}

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def is_gate(self, name):
        return bool(self.cell(name).attributes.get("clock_gating_integrated_cell"))

    def is_register(self, name):
        return bool(self.cell(name).storage) and not self.is_gate(name)

    def pin_nets(self, name, direction):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items()
                if net and self.cells[master].direction(base_pin(pin)) == direction]

    def clock_pins(self, name):
        master, pins = self.instances[name]
        return [pin for pin in pins if self.cells[master].pins.get(base_pin(pin), {}).get("clock") == "true"]

    # A net's cone, memoized over nets: step(net) gives the kinds found at
    # that net and the nets to follow from it
    @staticmethod
    def cone(start, memo, step):
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            kinds, following = step(net)
            pending = [other for other in following if other not in memo and other not in open_nets]
            if pending and not expanded:
                open_nets.add(net)
                stack.append((net, True))
                stack.extend((other, False) for other in pending)
                continue
            found = set(kinds)
            for other in following:
                found |= memo.get(other, frozenset())
            memo[net] = frozenset(found)
            open_nets.discard(net)
        return memo[start]

    def source_step(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return {"undriven"}, []
        name, pin = driver
        if name == "":
            return {f"port:{base_pin(pin)}"}, []
        master = self.instances[name][0]
        if self.cell(name).macro:
            return {"macro"}, []
        if self.is_gate(name):
            return {"clock gate"}, []
        if self.is_register(name):
            return {"register"}, []
        if TIE_PATTERN.match(master):
            return {"tie"}, []
        return set(), self.pin_nets(name, "input")

    def endpoint_step(self, net):
        kinds, following = set(), []
        for name, pin in self.loads.get(net, ()):
            if name == "":
                kinds.add(f"output:{base_pin(pin)}")
            elif self.cell(name).macro:
                kinds.add("macro")
            elif self.is_gate(name):
                kinds.add("clock" if pin in self.clock_pins(name) else "gate")
            elif self.is_register(name):
                kinds.add(self.register_pin_kind(name, pin))
            else:
                following.extend(self.pin_nets(name, "output"))
        return kinds, following

    def register_pin_kind(self, name, pin):
        if pin in self.clock_pins(name):
            return "clock"
        if pin == "SI":
            return "scan"
        if pin == "SE":
            return "scan enable"
        _, _, values = self.cell(name).storage[0]
        if re.search(rf"\b{pin}\b", values.get("next_state", "")):
            return "data"
        return "async"

    def source_kinds(self, net):
        kinds = self.cone(net, self.sources, self.source_step)
        return {kind for kind in kinds if kind.removeprefix("port:") not in self.held_ports}

    def endpoint_kinds(self, net):
        return set(self.cone(net, self.endpoints, self.endpoint_step))

    def pin_endpoints(self, name, pin):
        """Endpoint kinds reached from one input pin, the pin itself where it is an endpoint."""
        if self.cell(name).macro:
            return {"macro"}
        if self.is_gate(name):
            return {"clock" if pin in self.clock_pins(name) else "gate"}
        if self.is_register(name):
            return {self.register_pin_kind(name, pin)}
        found = set()
        for net in self.pin_nets(name, "output"):
            found |= self.endpoint_kinds(net)
        return found

    def held(self, net):
        """True for a net that only held ports and ties drive."""
        kinds = self.cone(net, self.sources, self.source_step)
        return bool(kinds) and all(kind == "tie" or kind.removeprefix("port:") in self.held_ports for kind in kinds)

    def is_buffer(self, name):
        return name != "" and bool(BUFFER_PATTERN.match(self.instances[name][0]))

    def port_buffer(self, name):
        """True for a buffer that stands between a port and the first gate, with only buffers between."""
        net = self.pin_nets(name, "input")[0]
        while net not in self.netlist.ports and net in self.driver and self.is_buffer(self.driver[net][0]):
            net = self.pin_nets(self.driver[net][0], "input")[0]
        if net in self.netlist.ports:
            return base_pin(net) not in self.held_ports
        net = self.pin_nets(name, "output")[0]
        while net not in self.netlist.ports and len(self.loads[net]) == 1 and self.is_buffer(self.loads[net][0][0]):
            net = self.pin_nets(self.loads[net][0][0], "output")[0]
        return net in self.netlist.ports

    def clock_network(self):
        """Cells between the clock ports and the clock pins, found backwards from every clock pin. A
        register met on the way (the transmit divider) generates a clock and counts too; select inputs
        that only held ports drive are not followed."""
        todo = []
        for name, (master, pins) in self.instances.items():
            todo.extend(pins[pin] for pin in self.clock_pins(name) if pins[pin])
        network, seen = set(), set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "" or self.cell(driver[0]).macro:
                continue
            name = driver[0]
            network.add(name)
            master, pins = self.instances[name]
            if self.is_gate(name) or self.is_register(name):
                todo.extend(pins[pin] for pin in self.clock_pins(name) if pins[pin])
            else:
                todo.extend(net for net in self.pin_nets(name, "input") if not self.held(net))
        return network


def read_power(path):
    power = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: cannot read {row}")
            power[row[0]] = (row[1], *(float(value) for value in row[2:]))
    return power


def timing_libraries(paths, folder):
    """Libraries for the timing sessions. OpenSTA passes no rising edge through an ICG once SE or ENA
    is held at 1 while its CLK to GCLK arcs carry a when condition, which leaves every gated register
    untimed in shift mode. Such a library is read from a copy without those conditions."""
    result = []
    for path in paths:
        data = Path(path).read_bytes()
        text = (gzip.decompress(data) if path.endswith(".gz") else data).decode("latin-1")
        pieces, position, removed = [], 0, 0
        for cell in re.finditer(r"\bcell\s*\(\s*\"?\w+\"?\s*\)\s*\{", text):
            end = block_end(text, cell.end())
            body = text[cell.end():end]
            if "clock_gating_integrated_cell" not in body:
                continue
            pieces.append(text[position:cell.end()])
            at = 0
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
                if timing.start() < at:
                    continue
                close = block_end(body, timing.end())
                group, count = re.subn(r"\n\s*when\s*:[^;]*;", "", body[timing.end():close])
                removed += count
                pieces.append(body[at:timing.end()] + group)
                at = close
            pieces.append(body[at:])
            position = end
        if removed == 0:
            result.append(path)
            continue
        pieces.append(text[position:])
        copy = folder / Path(path).name.removesuffix(".gz")
        copy.write_text("".join(pieces), encoding="latin-1")
        result.append(str(copy))
    return result


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return brace.start()
    raise ValueError("unbalanced braces in a Liberty cell")


def run_sessions(args, pins, libraries, out):
    """Hold slack and arrival of the pins in each mode at SS and FF, one openroad session each."""
    pin_file = out / "hold_pins.txt"
    pin_file.write_text("".join(f"{pin}\n" for pin in pins))
    parallel = min(len(SCENES), args.threads)
    threads = max(1, args.threads // parallel)

    def run(scene):
        mode, corner = scene
        report = out / f"hold_{mode}_{corner}.tsv"
        report.unlink(missing_ok=True)
        # load_layout reads the constraints named by FUNC_SDC, so each mode's file goes in under that name
        environment = dict(os.environ, CHECK_LEFS=" ".join(args.lef), CHECK_DEF=args.def_file,
                           CHECK_LIBS=" ".join(libraries[corner]), CHECK_CORNER=corner, CHECK_REPORT=str(report),
                           FUNC_SDC=getattr(args, f"{mode}_sdc"), CHECK_SPEF=getattr(args, f"spef_{corner.lower()}"),
                           HOLD_PINS=str(pin_file), HOLD_UNANNOTATED_LIMIT=str(args.unannotated_limit))
        with open(out / f"hold_{mode}_{corner}.log", "w") as log:
            try:
                subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(HERE / "hold_timing.tcl")],
                               env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            except (OSError, subprocess.TimeoutExpired) as error:
                return scene, None, str(error)
        if not report.exists():
            return scene, None, f"no report, see {out}/hold_{mode}_{corner}.log"
        return scene, report, None

    with ThreadPoolExecutor(parallel) as pool:
        results = list(pool.map(run, SCENES))
    timing, header, failures = {}, {}, []
    for scene, report, error in results:
        if error:
            failures.append(f"{scene[0]} {scene[1]}: {error}")
            continue
        values = {}
        for line in report.read_text().splitlines():
            words = line.split("\t")
            if line.startswith("#"):
                header.setdefault(scene, []).append(line[2:])
            elif words[0] in ("unannotated", "worst_hold"):
                header.setdefault(scene, []).append(f"{words[0]} {words[1]}")
            elif len(words) == 6:
                values[words[0]] = [float(word) for word in words[1:5]] + [words[5]]
            else:
                failures.append(f"{scene[0]} {scene[1]}: cannot read {line!r}")
        missing = [pin for pin in pins if pin not in values]
        if missing:
            failures.append(f"{scene[0]} {scene[1]}: {len(missing)} pins without a value, such as {missing[0]}")
        timing[scene] = values
    return timing, header, failures


def hold_chains(design, hold):
    """Root of each hold cell's chain and the sink pins (cells that are no hold cells) behind it."""
    parent = {}
    for name in hold:
        driver = design.driver.get(design.instances[name][1].get("A"))
        parent[name] = driver[0] if driver and driver[0] in hold else None
    roots = {}
    for name in hold:
        root = name
        while parent[root]:
            root = parent[root]
        roots[name] = root
    # Sinks below each cell, with the cells from the root down to the sink's driver
    sinks = {}
    for name in hold:
        if parent[name]:
            continue
        stack = [(name, [name])]
        while stack:
            cell, path = stack.pop()
            for load, pin in design.loads.get(design.instances[cell][1].get("Y"), ()):
                if load in hold:
                    stack.append((load, path + [load]))
                else:
                    for member in path:
                        sinks.setdefault(member, []).append((load, pin, path))
    return roots, sinks


def hold_class(endpoints, sources):
    if not endpoints:
        return "no_load"
    if "macro" in endpoints:
        return "macro_input"
    if "scan" in endpoints:
        return "scan_link"
    ports = [kind.removeprefix("port:") for kind in sources if kind.startswith("port:")]
    if any(RECEIVE_PORT.match(port) for port in ports):
        return "receive_input"
    if ports:
        return "other_input"
    if not sources & {"register", "macro", "clock gate"}:
        return "unclassified"
    if endpoints & {"data", "gate"}:
        return "register"
    if all(kind.startswith("output:") for kind in endpoints):
        return "output_port"
    if "async" in endpoints:
        return "reset_pin"
    return "unclassified"


def pin_name(instance, pin):
    return f"{instance}/{pin}" if instance else pin


def start_kind(design, start):
    """Source kind of the first pin of a timing path: a port, or the cell whose output it is."""
    if start in design.netlist.ports:
        return {f"port:{base_pin(start)}"} - {f"port:{port}" for port in design.held_ports}
    name = start.rsplit("/", 1)[0]
    if name not in design.instances:
        return set()
    return design.source_step(design.pin_nets(name, "output")[0])[0] or {"logic"}


def analyse_hold(design, hold, timing, margins):
    """Class of each hold cell, the least hold slack its sinks would keep without its chain in each
    mode, and whether it could go with the cells below it."""
    roots, sinks = hold_chains(design, hold)
    cells = {}
    for name in sorted(hold):
        root = roots[name]
        sources = design.source_kinds(design.instances[root][1].get("A"))
        endpoints = set()
        for load, pin, _ in sinks.get(name, ()):
            if load == "":
                endpoints.add(f"output:{base_pin(pin)}")
            else:
                endpoints |= design.pin_endpoints(load, pin)
        cells[name] = {"root": root, "sources": sources, "endpoints": endpoints, "left": {},
                       "surplus": {}, "unresolved": False, "start": "-"}

    # A sink needs its chain in a scene when its hold slack, less the chain's
    # delay from the root's input to the sink, is negative on either edge.
    # Where both ports and registers feed a chain, the start of the worst
    # hold path at the sink with the least slack so left gives its class. A
    # cell is surplus where it can go with every cell below it, and hold at
    # each sink behind it still meets the margin in every scene.
    if timing:
        for name, entry in cells.items():
            entry["surplus"] = {margin: True for margin in margins}
            least = math.inf
            for load, pin, _ in sinks.get(name, ()):
                sink = timing_at(timing, pin_name(load, pin))
                root = timing_at(timing, f"{entry['root']}/A")
                own = timing_at(timing, f"{name}/A")
                for scene in SCENES:
                    slack, arrival, start = sink[scene]
                    removed = max((arrival[edge] - own[scene][1][edge] for edge in (0, 1)
                                   if math.isfinite(arrival[edge] - own[scene][1][edge])), default=0.0)
                    for edge in (0, 1):
                        if not math.isfinite(slack[edge]):
                            continue
                        delay = arrival[edge] - root[scene][1][edge]
                        if not math.isfinite(delay):
                            entry["unresolved"] = True
                            continue
                        left = slack[edge] - delay
                        entry["left"][scene[0]] = min(left, entry["left"].get(scene[0], math.inf))
                        if left < least and start != "-":
                            least, entry["start"] = left, start
                        for margin in margins:
                            entry["surplus"][margin] = entry["surplus"][margin] and removed + margin <= slack[edge]

    for entry in cells.values():
        sources = entry["sources"]
        if entry["start"] != "-":
            sources = start_kind(design, entry["start"]) or sources
        entry["class"] = hold_class(entry["endpoints"], sources)
    return cells


def timing_at(timing, pin):
    """Slack and arrival of both edges, and the worst path's start, of a pin in each scene."""
    return {scene: ((values[pin][0], values[pin][1]), (values[pin][2], values[pin][3]), values[pin][4])
            for scene, values in timing.items()}


def mode_of(entry, margin):
    needed = {mode for mode, left in entry["left"].items() if left < margin}
    if needed == {"func", "shift"}:
        return "both"
    if needed:
        return next(iter(needed))
    return "neither"


def scan_overhead(master, sizes):
    """Area that a scan flop adds over the plain flop of the same edge, drive and flavour."""
    match = re.match(r"^SDF([HL])x(\d+)_(ASAP7_75t_\w+)$", master)
    if not match:
        return 0.0
    edge, drive, flavour = match.groups()
    for plain in (f"DFF{edge}QNx{drive}_{flavour}", f"DFF{edge}Qx{drive}_{flavour}"):
        if plain in sizes:
            return area_of(master, sizes) - area_of(plain, sizes)
    raise ValueError(f"no plain flop for {master}")


def area_of(master, sizes):
    width, height = sizes[master]
    return width * height


def area_category(name, master, layout):
    if master in layout.blocks:
        return "macro"
    if FILL_PATTERN.match(master):
        return "filler"
    if TAP_PATTERN.match(master) or TIE_PATTERN.match(master):
        return "tap_tie"
    if name in layout.hold:
        return "hold"
    if name in layout.clock:
        return "clock"
    if name in layout.synthesized:
        return "logic"
    if ECO_NAME.match(name):
        return "eco"
    if name in layout.design.instances and BUFFER_PATTERN.match(master):
        if layout.design.held(layout.design.pin_nets(name, "input")[0]):
            return "held_tree"
        if layout.design.port_buffer(name):
            return "port"
    return "repair"


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for index, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def hold_section(args, layout, out):
    """Hold cells by class and mode, with the figures behind them."""
    design, hold, sizes = layout.design, layout.hold, layout.sizes
    lines, failures, timing = [], [], None
    if not args.no_timing:
        folder = out / "liberty"
        folder.mkdir(exist_ok=True)
        libraries = {"SS": timing_libraries(args.libs_ss, folder), "FF": timing_libraries(args.libs_ff, folder)}
        _, sinks = hold_chains(design, hold)
        pins = {f"{name}/A" for name in hold}
        pins |= {pin_name(load, pin) for entries in sinks.values() for load, pin, _ in entries}
        timing, headers, failures = run_sessions(args, sorted(pins), libraries, out)
        if failures:
            timing = None
        else:
            lines.append("Timing sessions (hold slack in ps, each mode and corner on its own)")
            lines += [f"  {mode} {corner}: " + ", ".join(headers.get((mode, corner), [])) for mode, corner in SCENES]
            lines.append("")
    margins = (0.0, args.compare_margin)
    cells = analyse_hold(design, hold, timing, margins)

    counts, areas = collections.Counter(), collections.Counter()
    for name, entry in cells.items():
        entry["area"] = area_of(design.instances[name][0], sizes)
        entry["mode"] = mode_of(entry, 0.0) if timing else "-"
        counts[entry["class"], entry["mode"]] += 1
        areas[entry["class"], entry["mode"]] += entry["area"]
    modes = MODES if timing else ()
    header = ["class"] + [f"{mode} n" for mode in modes] + [f"{mode} um2" for mode in modes] + ["all n", "all um2"]
    rows = []
    for key, label in list(HOLD_CLASSES.items()) + [(None, "all")]:
        keys = [key] if key else list(HOLD_CLASSES)
        count = [sum(counts[each, mode] for each in keys) for mode in modes]
        area = [sum(areas[each, mode] for each in keys) for mode in modes]
        total = sum(value for (each, _), value in counts.items() if each in keys)
        total_area = sum(value for (each, _), value in areas.items() if each in keys)
        rows.append([label] + count + [f"{value:.1f}" for value in area] + [total, f"{total_area:.1f}"])
    lines.append("Hold cells by class and by the mode that needs them")
    lines.append("(needs: hold slack at the chain's sink, less the chain's delay, below zero at SS or FF)")
    lines += format_table(header, rows)
    if timing:
        for margin in margins:
            neither = [entry for entry in cells.values() if mode_of(entry, margin) == "neither"]
            surplus = [entry for entry in cells.values() if entry["surplus"][margin] and mode_of(entry, margin) != "neither"]
            lines.append(f"against {margin:g} ps: {len(neither)} cells ({sum(entry['area'] for entry in neither):.1f} um2) "
                         f"needed by no check, and {len(surplus)} needed ones "
                         f"({sum(entry['area'] for entry in surplus):.1f} um2) could go with the cells below them (estimate)")
        unresolved = [name for name, entry in cells.items() if entry["unresolved"]]
        if unresolved:
            failures.append(f"{len(unresolved)} hold cells with a timed sink but an untimed chain input, "
                            f"such as {unresolved[0]}")
    mixed = collections.Counter(entry["class"] for entry in cells.values() if "register" in entry["sources"]
                                and any(kind.startswith("port:") for kind in entry["sources"]))
    lines.append("chains fed by both ports and registers, placed by "
                 + ("the start of the worst hold path: " if timing else "their ports: ")
                 + (", ".join(f"{HOLD_CLASSES[key]} {count}" for key, count in mixed.most_common()) or "none"))
    origins = collections.Counter(family(name) for name in hold)
    lines.append("origin by name: " + ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items())))

    # Stage that put each cell in
    if args.stages:
        for stage in args.stages:
            label, path = stage.split("=", 1)
            _, _, components = read_def(path)
            for name, entry in cells.items():
                if name in components and "stage" not in entry:
                    entry["stage"] = label
        order = [stage.split("=", 1)[0] for stage in args.stages] + ["final"]
        by_stage = collections.Counter((entry.setdefault("stage", "final"), entry["mode"]) for entry in cells.values())
        totals = collections.Counter(entry["stage"] for entry in cells.values())
        rows = [[stage] + [by_stage[stage, mode] for mode in modes] + [totals[stage]] for stage in order if totals[stage]]
        lines.append("first stage whose layout holds each hold cell")
        lines += format_table(["stage"] + list(modes) + ["all"], rows)

    with open(out / "hold_cells.tsv", "w") as stream:
        stream.write("cell\tmaster\tclass\tmode\tleft_func\tleft_shift\tsurplus\tstage\troot\tstart\tsources\tendpoints\n")
        for name, entry in sorted(cells.items()):
            left = [f"{entry['left'].get(mode, math.inf):.1f}" for mode in ("func", "shift")]
            surplus = str(bool(timing) and entry["surplus"][0.0])
            stream.write("\t".join([name, design.instances[name][0], entry["class"], entry["mode"], *left, surplus,
                                    entry.get("stage", "-"), entry["root"], entry["start"],
                                    " ".join(sorted(entry["sources"])), " ".join(sorted(entry["endpoints"]))]) + "\n")
    return lines + [""], failures, cells


def area_section(layout):
    """Standard-cell area by cause; the rows must add up to the DEF's standard-cell area."""
    sizes, synthesized = layout.sizes, layout.synthesized
    area_rows, area_counts = collections.Counter(), collections.Counter()
    families = collections.defaultdict(collections.Counter)
    standard_area = 0.0
    for name, (master, _) in layout.components.items():
        category = area_category(name, master, layout)
        area = area_of(master, sizes)
        if category not in ("macro", "filler"):
            standard_area += area
        overhead = scan_overhead(master, sizes) if category == "logic" else 0.0
        area_rows[category] += area - overhead
        area_rows["scan_mux"] += overhead
        area_counts[category] += 1
        area_counts["scan_mux"] += bool(overhead)
        if name not in synthesized and category not in ("macro", "filler"):
            families[category][family(name)] += 1
    rows = [[label, area_counts[key], f"{area_rows[key]:.1f}", f"{100 * area_rows[key] / standard_area:.1f}"]
            for key, label in AREA_ROWS.items()]
    total = sum(area_rows[key] for key in AREA_ROWS)
    rows.append(["standard cells", sum(area_counts[key] for key in AREA_ROWS if key != "scan_mux"), f"{total:.1f}", "100.0"])
    rows.append(["fillers (apart)", area_counts["filler"], f"{area_rows['filler']:.1f}", ""])
    rows.append(["macros (apart)", area_counts["macro"], f"{area_rows['macro']:.1f}", ""])
    lines = ["Standard-cell area by cause (the scan mux row counts the scan flops again, for their added area only)"]
    lines += format_table(["cause", "cells", "um2", "%"], rows)
    lines.append(f"standard-cell area of the DEF {standard_area:.1f} um2 (taps in, fillers and macros out)")
    for key in ("eco", "held_tree", "clock", "port", "repair", "tap_tie"):
        if families[key]:
            lines.append(f"  {AREA_ROWS[key]}, cells the synthesis did not write: "
                         + ", ".join(f"{name} {count}" for name, count in families[key].most_common(12)))
    failures = []
    if abs(total - standard_area) > 0.01:
        failures.append(f"area rows add up to {total:.2f} um2, the DEF's standard cells to {standard_area:.2f}")
    return lines + [""], failures


def power_section(args, layout, power):
    """Workload power by part of the logic, from the per-instance table."""
    design = layout.design
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (master, *values) in power.items():
        category = area_category(name, master, layout)
        if category == "clock":
            if design.is_gate(name):
                category = "clock gates"
            elif BUFFER_PATTERN.match(master):
                category = "clock buffers and delay cells"
            else:
                category = "clock muxes and generators"
        elif category in ("logic", "eco"):
            category = "registers" if design.is_register(name) else "combinational logic"
        elif category in AREA_ROWS:
            category = AREA_ROWS[category]
        for index, value in enumerate(values):
            groups[category][index] += value * 1e3
    macro_table = groups.pop("macro")
    groups.pop("filler", None)
    logic = [sum(values[index] for values in groups.values()) for index in range(4)]
    order = ["clock buffers and delay cells", "clock gates", "clock muxes and generators", AREA_ROWS["hold"],
             "registers", "combinational logic", AREA_ROWS["repair"], AREA_ROWS["port"], AREA_ROWS["held_tree"],
             AREA_ROWS["tap_tie"]]
    rows = [[key] + [f"{value:.3f}" for value in groups[key]] + [f"{100 * groups[key][3] / logic[3]:.1f}"]
            for key in order]
    rows.append(["logic (all but macros)"] + [f"{value:.3f}" for value in logic] + ["100.0"])
    rows.append(["macros, as in the table"] + [f"{value:.3f}" for value in macro_table] + [""])
    lines = ["Workload power in mW (% of the logic)"]
    lines += format_table(["part", "internal", "switching", "leakage", "total", "%"], rows)
    lines.append(f"table total {logic[3] + macro_table[3]:.3f} mW, logic {logic[3]:.3f} mW")
    if args.macro_power is not None:
        lines.append(f"with the macros at {args.macro_power:.3f} mW the total is {logic[3] + args.macro_power:.3f} mW")
    lines.append(f"clock network {sum(groups[key][3] for key in order[:3]):.3f} mW. The clock pins of the registers are "
                 "not separated from the registers: the table gives one figure an instance, and the registers' "
                 f"internal power ({groups['registers'][0]:.3f} mW) bounds them from above.")
    failures = []
    if abs(sum(groups[key][3] for key in order) - logic[3]) > 1e-6:
        failures.append("the power rows do not add up to the logic total")
    return lines + [""], failures


def limits_section(cells, limits, listed, rows):
    """Counts against the limits. A class keyed hold_cells_CLASS in the pending list is a listed miss while it
    is over its limit, and fails once it is not."""
    counts = collections.Counter(entry["class"] for entry in cells.values())
    lines, failures = [], []
    unlisted = sorted(name for name, entry in cells.items() if entry["class"] == "unclassified" and name not in listed)
    if unlisted:
        failures.append(f"{len(unlisted)} hold cells unclassified and not listed, such as {unlisted[0]}")
    for key in sorted(set(rows) - {f"hold_cells_{key}" for key in limits}):
        failures.append(f"the pending row {key} names no class with a limit")
    for key, limit in limits.items():
        verdict = judge(f"hold_cells_{key}", counts[key] <= limit, rows)
        if verdict not in PASSING:
            failures.append(f"{HOLD_CLASSES[key]}: {verdict}")
        lines.append(f"  {HOLD_CLASSES[key]}: {counts[key]} against at most {limit}, "
                     f"{verdict if verdict in PASSING else verdict + ', FAIL'}")
    if lines:
        lines = ["Hold cell limits"] + lines + [""]
    return lines, failures


def read_layout(args):
    """The DEF, netlists, views and power table, checked against each other."""
    layout = types.SimpleNamespace()
    layout.sizes, layout.blocks, _ = read_lefs(args.lef)
    _, _, layout.components = read_def(args.def_file)
    netlist = Netlist(args.netlist)
    if netlist.assigns:
        raise ValueError(f"{args.netlist}: {len(netlist.assigns)} assign statements are not read")
    layout.synthesized = set(Netlist(args.synth_netlist).instances)
    cells = read_cells(args.libs_ss, netlist.masters(), macros=True)
    absent = netlist.masters() - set(cells)
    if absent:
        raise ValueError(f"no Liberty for {', '.join(sorted(absent))}")
    layout.design = Design(netlist, cells, args.held_ports)
    power = read_power(args.power)

    # The netlist must be the DEF's own, less taps and fillers
    problems = []
    for name, (master, _) in layout.components.items():
        if master not in layout.sizes:
            problems.append(f"no LEF size for {master}")
        elif name in netlist.instances:
            if netlist.instances[name][0] != master:
                problems.append(f"{name} is {master} in the DEF and {netlist.instances[name][0]} in the netlist")
        elif not (FILL_PATTERN.match(master) or TAP_PATTERN.match(master)):
            problems.append(f"{name} ({master}) is in the DEF only")
    problems += [f"{name} is in the netlist only" for name in netlist.instances if name not in layout.components]
    problems += [f"{name} has no power row" for name in layout.components if name not in power]
    problems += [f"power row {name} is not in the DEF" for name in power if name not in layout.components]
    if problems:
        raise ValueError(f"{len(problems)} mismatches, such as {problems[0]}")

    layout.hold = {name for name in netlist.instances if HOLD_NAME.match(name)}
    odd = sorted(name for name in layout.hold if not BUFFER_PATTERN.match(netlist.instances[name][0]))
    if odd:
        raise ValueError(f"hold cells that are no buffers: {' '.join(odd[:10])}")
    layout.clock = layout.design.clock_network()
    return layout, power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the final netlist, without taps and fillers")
    parser.add_argument("--synth-netlist", required=True, help="the synthesized netlist the layout grew from")
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of the workload, in W")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split())
    parser.add_argument("--libs-ss", nargs="+", default=os.environ.get("LIBS_SS", "").split())
    parser.add_argument("--libs-ff", nargs="+", default=os.environ.get("LIBS_FF", "").split())
    parser.add_argument("--func-sdc", default="constraints/func.sdc")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--held-ports", nargs="+", default=list(HELD_PORTS))
    parser.add_argument("--limits", help="TOML: hold cell class = largest count, listed = unclassified cells allowed")
    parser.add_argument("--pending", help="pending list, whose rows keyed hold_cells_CLASS are listed misses")
    parser.add_argument("--stages", nargs="+", default=[], metavar="NAME=DEF",
                        help="earlier stages in flow order, to tell which one put in each hold cell")
    parser.add_argument("--macro-power", type=float, help="macro power in mW where sign-off counts it apart from the table")
    parser.add_argument("--no-timing", action="store_true",
                        help="no timing sessions: no modes, and chains fed by ports and registers go by the ports")
    parser.add_argument("--compare-margin", type=float, default=10.0,
                        help="a second hold margin in ps for the counts of cells that no check needs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--unannotated-limit", type=int, default=200)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    inputs = [args.def_file, args.netlist, args.synth_netlist, args.spef_ss, args.spef_ff, args.power,
              args.func_sdc, args.shift_sdc, *args.lef, *args.libs_ss, *args.libs_ff]
    inputs += [stage.split("=", 1)[-1] for stage in args.stages] + ([args.limits] if args.limits else [])
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing or not (args.lef and args.libs_ss and args.libs_ff):
        print(f"layout_breakdown: FAIL, missing inputs: {' '.join(missing) or 'LEF or Liberty list empty'}")
        return 1
    for name in ("def_file", "spef_ss", "spef_ff", "func_sdc", "shift_sdc"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    try:
        limits = tomllib.loads(Path(args.limits).read_text()) if args.limits else {}
        limits = dict(limits.get("hold_cells", limits))
        listed = set(limits.pop("listed", []))
        unknown = [key for key in limits if key not in HOLD_CLASSES]
        if unknown:
            raise ValueError(f"{args.limits}: no class {', '.join(unknown)}")
        layout, power = read_layout(args)
        hold_lines, hold_failures, cells = hold_section(args, layout, out)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"layout_breakdown: FAIL, {error}")
        return 1
    area_lines, area_failures = area_section(layout)
    power_lines, power_failures = power_section(args, layout, power)
    rows, row_errors = read_rows(args.pending, "hold_cells_") if args.pending else ({}, [])
    limit_lines, limit_failures = limits_section(cells, limits, listed, rows)
    limit_failures = row_errors + limit_failures

    failures = hold_failures + area_failures + power_failures + limit_failures
    report = [f"Breakdown of {args.def_file}", f"netlist {args.netlist}, synthesized netlist {args.synth_netlist}",
              f"parasitics {args.spef_ss} (SS), {args.spef_ff} (FF), power {args.power}", ""]
    report += hold_lines + area_lines + power_lines + limit_lines
    report += [f"FAIL: {failure}" for failure in failures]
    report.append(f"layout_breakdown: {'FAIL' if failures else 'PASS'}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
