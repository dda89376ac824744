#!/usr/bin/env python3
"""Write the manifest of the hand-off folder: every file, what it holds, and the commit and run it came from."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

CONTENTS = {
    "nqs.gds": "layout of the final stage, standard cells merged, SRAM macros left empty",
    "nqs.lef": "abstract, pins on the planned edges, every used layer blocked over the block",
    "nqs_ss.lib": "timing model at SS (0.63 V, 100 C), from constraints without input drivers",
    "nqs_ff.lib": "timing model at FF, from constraints without input drivers",
    "nqs.v": "netlist without supplies, taps left out",
    "nqs_pg.v": "netlist with supplies, every cell",
    "nqs_ss.spef": "extracted parasitics, SS session",
    "nqs_ff.spef": "extracted parasitics, FF session",
    "nqs_func.sdc": "functional constraints, written back with the port budgets resolved",
    "nqs_shift.sdc": "scan shift constraints, written back with the port budgets resolved",
    "lane_timing.txt": "lane timing report at SS and FF on the SPEF above",
    "lane_pins.rst": "east pin order of the four lanes, as placed",
}


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run whose final layout is handed off")
    parser.add_argument("--layout", required=True, help="content stamp of the final layout")
    parser.add_argument("--threads", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += "-dirty"

    rows = []
    for name in args.files:
        path = os.path.join(args.folder, name)
        if name not in CONTENTS:
            sys.exit(f"handoff_manifest: no description for {name}")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        rows.append((name, os.path.getsize(path), sha256(path), CONTENTS[name]))

    layout = []
    for line in open(args.layout):
        fields = line.split()
        if len(fields) == 2:
            layout.append(f"  {fields[1]:<16} {fields[0]}")

    verdicts = []
    if "lane_timing.txt" in args.files:
        for line in open(os.path.join(args.folder, "lane_timing.txt")):
            if line.startswith("lane timing at ") and ": " in line:
                verdicts.append("  " + line.strip())
        if len(verdicts) != 2:
            sys.exit("handoff_manifest: lane_timing.txt lacks the verdict of a corner")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "nqs hand-off",
        "",
        f"commit   {commit}",
        f"run      {args.run}, final layout (sha256 below)",
        f"written  {written} by make handoff, views at {args.threads} threads",
        "",
        "Final layout",
        *layout,
        "",
        "Lane timing",
        *verdicts,
        "",
        f"{'File':<16} {'Bytes':>11}  {'sha256':<64}  Contents",
    ]
    for name, size, digest, contents in rows:
        lines.append(f"{name:<16} {size:>11}  {digest}  {contents}")
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
