#!/usr/bin/env python3
"""Outline, utilization and SLVT share of one stage, from its DEF and, where the stage wrote one, its netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

ASPECT_RANGE = (1.8, 2.2)
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 8.0
SLVT_LIMIT = 32.0

# Cells without logic. Taps count towards the area but not towards the
# flavour share; fill and decap cells count towards neither.
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
TAP_PATTERN = re.compile(r"^TAPCELL")
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def read_lefs(paths):
    sizes, blocks, sites = {}, set(), {}
    for path in paths:
        macro = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes.setdefault(macro, size)
                elif site:
                    sites[site] = size
    return sizes, blocks, sites


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(site, int(x) / units, int(y) / units, int(count), int(step) / units) for site, x, y, count, step in
            re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            status = re.search(r"\+\s+(PLACED|FIXED|COVER)", entry)
            components[match.group(1).replace("\\", "")] = (match.group(2), status.group(1) if status else "UNPLACED")
    return die, rows, components


def read_netlist(path):
    """Master of every instance in a flat netlist."""
    text = Path(path).read_text()
    if path.endswith(".gz"):
        text = gzip.decompress(Path(path).read_bytes()).decode()
    body = re.search(r"^\s*module\s+\w+.*?;(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path}: no module")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", body.group(1), re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances[name.replace("\\", "")] = master
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", help="the stage's netlist, compared with the DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_TARGET)
    args = parser.parse_args()

    try:
        sizes, blocks, sites = read_lefs(args.lef)
        die, rows, components = read_def(args.def_file)
        instances = read_netlist(args.netlist) if args.netlist else None
    except (OSError, ValueError, AttributeError) as error:
        print(f"design_stats: cannot read the stage: {error}")
        return 1
    if not rows or not components or instances == {}:
        print("design_stats: the DEF has no rows or components, or the netlist no instances")
        return 1

    # Core: the box around the rows
    core_box = [min(x for _, x, _, _, _ in rows), min(y for _, _, y, _, _ in rows), 0.0, 0.0]
    for site, x, y, count, step in rows:
        if site not in sites:
            print(f"design_stats: no LEF size for site {site}")
            return 1
        core_box[2] = max(core_box[2], x + count * step)
        core_box[3] = max(core_box[3], y + sites[site][1])
    core_width, core_height = core_box[2] - core_box[0], core_box[3] - core_box[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Areas
    cell_area = macro_area = tap_area = 0.0
    unplaced = 0
    logic_cells = Counter()
    for name, (master, status) in components.items():
        if master not in sizes:
            print(f"design_stats: no LEF size for {master}")
            return 1
        if status == "UNPLACED":
            unplaced += 1
        if FILL_PATTERN.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in blocks:
            macro_area += area
        else:
            cell_area += area
            if TAP_PATTERN.match(master):
                tap_area += area
            else:
                logic_cells[name] = master
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    aspect = die_width / die_height

    # Flavours, counted on the standard cells that carry logic
    flavours = Counter()
    for name, master in logic_cells.items():
        match = FLAVOUR_PATTERN.search(master)
        if not match:
            print(f"design_stats: cannot tell the flavour of {master} ({name})")
            return 1
        flavours[match.group(1)] += 1
    standard_cells = sum(flavours.values())
    slvt_share = 100.0 * flavours["SL"] / standard_cells

    # The netlist must be the DEF's own, master for master
    if instances is not None:
        netlist_cells = {name: master for name, master in instances.items() if master not in blocks}
        differ = len(set(netlist_cells.items()) ^ set(logic_cells.items()))

    band = UTILIZATION_BAND
    rows_out = [
        ("die", f"{die_width:.2f} x {die_height:.2f} um", "", True),
        ("core", f"{core_width:.2f} x {core_height:.2f} um", "", True),
        ("aspect ratio (die)", f"{aspect:.2f}", f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}",
         ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]),
        ("standard cell area", f"{cell_area:.0f} um2 (taps {tap_area:.0f})", "", True),
        ("macro area", f"{macro_area:.0f} um2", "", True),
        ("utilization of the core", f"{utilization:.1f}%", f"{args.utilization_target:.0f} +- {band:.0f}%",
         abs(utilization - args.utilization_target) <= band),
        ("unplaced instances", f"{unplaced}", "0", unplaced == 0),
        ("standard cells", f"{standard_cells} (taps left out)", "", True),
        ("flavours", " ".join(f"{key} {value}" for key, value in sorted(flavours.items())), "", True),
        ("SLVT share of instances", f"{slvt_share:.1f}%", f"at most {args.slvt_limit:.0f}%",
         slvt_share <= args.slvt_limit),
    ]
    if instances is not None:
        rows_out.append(("netlist against DEF", f"{differ} instances differ", "0", differ == 0))

    print(f"design_stats: {args.def_file}" + (f" with {args.netlist}" if args.netlist else ", no netlist"))
    print(f"{'figure':<26} {'value':<34} {'limit':<18} result")
    for figure, value, limit, ok in rows_out:
        print(f"{figure:<26} {value:<34} {limit:<18} {'ok' if ok else 'MISS'}")
    misses = sum(1 for *_, ok in rows_out if not ok)
    print(f"design_stats: {'FAIL' if misses else 'PASS'} ({misses} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
