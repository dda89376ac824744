#!/usr/bin/env python3
"""Write the floorplan of nqs as Tcl, from the netlist and the macro LEFs."""

import argparse
import math
import re
import sys
from pathlib import Path

NM = 1000
SITE_WIDTH = 54
# Macro pins sit on M4 at 48 nm steps, so a macro's lower edge goes on a
# multiple of 48 nm to keep every pin on a track. With rows of 270 nm that
# makes 2160 nm the step for the core edges too.
MACRO_Y_STEP = 48
CORE_STEP = 2160

BANK = "fakeram_256x128"
WDATA = "fakeram7_256x256"
CONTEXT = "fakeram_256x64"


def snap_down(value, step):
    return (value // step) * step


def snap_near(value, step):
    return int(round(value / step)) * step


def um(value):
    text = f"{value / NM:.3f}".rstrip("0").rstrip(".")
    return text if text else "0"


def read_tracks(path):
    """Track offset and pitch in nm across each layer's preferred direction, from make_tracks lines."""
    tracks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        values = dict(zip(words[2::2], words[3::2]))
        tracks.setdefault(words[1], {
            "x": (int(round(float(values["-x_offset"]) * NM)), int(round(float(values["-x_pitch"]) * NM))),
            "y": (int(round(float(values["-y_offset"]) * NM)), int(round(float(values["-y_pitch"]) * NM))),
        })
    return tracks


def on_track(value, track):
    offset, pitch = track
    return offset + int(round((value - offset) / pitch)) * pitch


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (int(round(float(words[1]) * NM)), int(round(float(words[3]) * NM)))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_netlist(path, top, masters):
    """The top's ports as (name, direction, width, lowest index) and its instances of the given masters."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    for statement in body.split(";"):
        match = re.match(r"\s*(input|output|inout)\b\s*(?:wire|logic|reg)?\s*"
                         r"(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", statement, re.S)
        if not match:
            continue
        direction, _, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        low = min(int(msb), int(lsb)) if msb is not None else None
        for name in names.split(","):
            name = name.strip()
            if name:
                ports.append((name, direction, width, low))

    instances = []
    pattern = re.compile(r"(?:^|;)\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(body):
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        instances.append((name, match.group(1)))
    return ports, instances


def expand(ports):
    """Single pins as name or name[i], keyed by port name."""
    pins = {}
    for name, direction, width, low in ports:
        if low is None:
            pins[name] = [name]
        else:
            pins[name] = [f"{name}[{low + i}]" for i in range(width)]
    return pins


def data_flow_order(instances, master, stem):
    def number(name):
        match = re.search(stem + r"(\d+)", name)
        return int(match.group(1)) if match else 99
    return sorted((name for name, kind in instances if kind == master), key=number)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nqs")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that hold the macros")
    parser.add_argument("--tracks", required=True, help="the platform's make_tracks script")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--west-band", type=float, default=45.0)
    parser.add_argument("--bank-channel", type=float, default=10.0)
    parser.add_argument("--wdata-channel", type=float, default=12.0)
    parser.add_argument("--context-channel", type=float, default=10.0)
    parser.add_argument("--context-x", type=float, default=0.6,
                        help="west edge of the context macro as a share of the core width")
    parser.add_argument("--channel-density", type=float, default=40.0)
    parser.add_argument("--west-pitch", type=float, nargs=2, default=(0.240, 0.256), metavar=("M4", "M6"))
    parser.add_argument("--east-pitch", type=float, default=0.384)
    parser.add_argument("--edge-pitch", type=float, default=0.48)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    tracks = read_tracks(args.tracks)
    for master in (BANK, WDATA, CONTEXT):
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
    ports, instances = read_netlist(args.netlist, args.top, [BANK, WDATA, CONTEXT])
    pins = expand(ports)

    # Outline
    die_width = snap_near(args.die[0] * NM, CORE_STEP)
    margin = snap_near(args.core_margin * NM, CORE_STEP)
    core_height = snap_near(args.die[1] * NM - 2 * margin, CORE_STEP)
    die_height = core_height + 2 * margin
    core = (margin, margin, die_width - margin, margin + core_height)
    core_width = core[2] - core[0]

    tcl = []
    tcl.append(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {um(die_width)} {um(die_height)}}} "
               f"-core_area {{{um(core[0])} {um(core[1])} {um(core[2])} {um(core[3])}}}")
    tcl.append("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
    tcl.append("")

    # Macro row on the north edge: B0..B3 then D0, D1, each behind its pin channel
    banks = data_flow_order(instances, BANK, "u_bank")
    buffers = data_flow_order(instances, WDATA, "u_wdata")
    contexts = data_flow_order(instances, CONTEXT, "u_cpl")
    if len(banks) != 4 or len(buffers) != 2 or len(contexts) != 1:
        sys.exit(f"floorplan: expected 4 {BANK}, 2 {WDATA} and 1 {CONTEXT}, "
                 f"found {len(banks)}, {len(buffers)} and {len(contexts)}")

    tcl.append("# Macro row, west to east in data-flow order, pins facing west into their channels")
    x = core[0] + snap_near(args.west_band * NM, SITE_WIDTH)
    placed = []
    channels = []
    for name, master, channel in ([(b, BANK, args.bank_channel) for b in banks] +
                                  [(d, WDATA, args.wdata_channel) for d in buffers]):
        width, height = sizes[master]
        channel_nm = snap_near(channel * NM, SITE_WIDTH)
        y = snap_down(core[3] - height, MACRO_Y_STEP)
        channels.append((name, x, y, x + channel_nm, core[3]))
        x += channel_nm
        placed.append((name, master, x, y, width, height))
        x += math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    if x > core[2]:
        sys.exit(f"floorplan: the macro row ends at {um(x)} um, past the core edge at {um(core[2])} um")
    east_band = core[2] - x

    # Context macro on the south edge, east of the centre
    name = contexts[0]
    width, height = sizes[CONTEXT]
    context_x = core[0] + snap_near(args.context_x * core_width, SITE_WIDTH)
    context_channel = snap_near(args.context_channel * NM, SITE_WIDTH)
    if context_x - context_channel < core[0] + core_width // 2:
        sys.exit("floorplan: the context channel reaches west of the core clock pin")
    placed.append((name, CONTEXT, context_x, core[1], width, height))

    for name, master, mx, my, width, height in placed:
        tcl.append(f"place_macro -macro_name {{{name}}} -location {{{um(mx)} {um(my)}}} -orientation R0 -exact")
    tcl.append("")

    # Channels between macros get a partial blockage, so that global placement
    # leaves room for the port registers and hold buffers instead of filling
    # them with the logic of the band below.
    tcl.append("# Channel blockages")
    for name, x0, y0, x1, y1 in channels[1:]:
        tcl.append(f"create_blockage -region {{{um(x0)} {um(y0)} {um(x1)} {um(y1)}}} -max_density {args.channel_density:g}")
    tcl.append("")

    # Pins
    used = set()

    def take(port):
        if port not in pins:
            sys.exit(f"floorplan: port {port} is missing from the netlist")
        used.add(port)
        return pins[port]

    def column(pin_list, edge, centre, pitches):
        """Pins alternating over the layers of pitches, each layer at its own pitch around centre.

        West and east pins run north to south, north and south pins west to east.
        """
        layers = list(pitches)
        placed_pins = []
        for layer_index, layer in enumerate(layers):
            own = pin_list[layer_index::len(layers)]
            pitch = snap_near(pitches[layer] * NM, 1)
            for index, pin in enumerate(own):
                offset = snap_near((index - (len(own) - 1) / 2) * pitch, 1)
                if edge in ("west", "east"):
                    y = on_track(centre - offset, tracks[layer]["y"])
                    x = 0 if edge == "west" else die_width
                else:
                    x = on_track(centre + offset, tracks[layer]["x"])
                    y = 0 if edge == "south" else die_height
                placed_pins.append((pin, layer, x, y))
        return placed_pins

    pin_rows = []

    # West: te0 northmost, each port in its own quarter, command pins above completion pins
    quarter = core_height / 4
    for port in range(4):
        group = []
        for signal in ("cmd_valid", "cmd_first", "cmd_last", "cmd_ready", "cmd_data",
                       "cpl_valid", "cpl_ready", "cpl_data"):
            group += take(f"te{port}_{signal}")
        centre = core[3] - quarter * (port + 0.5)
        pin_rows += column(group, "west", centre, {"M4": args.west_pitch[0], "M6": args.west_pitch[1]})

    # East: tx0, tx1 in the north half, rx0, rx1 in the south half, clock pin in the middle of each lane
    for index, lane in enumerate(("tx0", "tx1", "rx0", "rx1")):
        data = take(f"{lane}_data")
        frame = take(f"{lane}_frame")
        group = data[:32] + frame[:1] + take(f"{lane}_clk") + frame[1:] + data[32:]
        if lane.startswith("rx"):
            group += take(f"{lane}_rst_n")
        centre = core[3] - quarter * (index + 0.5)
        pin_rows += column(group, "east", centre, {"M4": args.east_pitch})

    # North: ring pins at the west end
    ring = []
    for signal in ("ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"):
        ring += take(signal)
    ring_centre = core[0] + snap_near(args.west_band * NM / 2, 1)
    pin_rows += column(ring, "north", ring_centre, {"M5": args.edge_pitch})

    # South: core_clk at the centre, core_rst_n and scan controls to its west, scan outputs to its east
    south_centre = on_track(core[0] + core_width // 2, tracks["M5"]["x"])
    pin_rows += column(take("core_clk"), "south", south_centre, {"M5": args.edge_pitch})
    step = snap_near(args.edge_pitch * NM, 1)
    west_of_clock = []
    for signal in ("core_rst_n", "scan_clk", "scan_mode", "scan_en", "scan_in"):
        west_of_clock += take(signal)
    for index, pin in enumerate(west_of_clock):
        pin_rows.append((pin, "M5", on_track(south_centre - step * (index + 1), tracks["M5"]["x"]), 0))
    for index, pin in enumerate(take("scan_out")):
        pin_rows.append((pin, "M5", on_track(south_centre + step * (index + 1), tracks["M5"]["x"]), 0))

    missing = [port for port in pins if port not in used]
    if missing:
        sys.exit(f"floorplan: no rule places these ports: {' '.join(sorted(missing))}")

    tcl.append("# Pins")
    for pin, layer, x, y in pin_rows:
        tcl.append(f"place_pin -pin_name {{{pin}}} -layer {layer} -location {{{um(x)} {um(y)}}} -force_to_die_boundary")

    Path(args.output).write_text("\n".join(tcl) + "\n")

    if args.summary:
        lines = [
            f"die_um {um(die_width)} {um(die_height)}",
            f"core_um {um(core[0])} {um(core[1])} {um(core[2])} {um(core[3])}",
            f"west_band_um {um(core[0] + snap_near(args.west_band * NM, SITE_WIDTH) - core[0])}",
            f"east_band_um {um(east_band)}",
            f"pins {len(pin_rows)}",
        ]
        for name, master, mx, my, width, height in placed:
            lines.append(f"macro {name} {master} {um(mx)} {um(my)} R0")
        for name, x0, y0, x1, y1 in channels:
            lines.append(f"channel {name} {um(x0)} {um(y0)} {um(x1)} {um(y1)}")
        Path(args.summary).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
