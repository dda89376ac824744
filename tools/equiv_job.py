#!/usr/bin/env python3
"""Lay out an equivalence job: the netlist without scan_out, the synthesis hints and the job file."""

import argparse
import re
import shutil
from pathlib import Path

LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
CLOCKS = ["core_clk", "rx0_clk", "rx1_clk", "ring_clk", "scan_clk"]


def drop_output(text, top, port):
    """Turn an output port of the top into a plain wire, so the netlist matches the reference."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"equiv_job: module {top} not found")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"equiv_job: {top} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"equiv_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_output(netlist, args.top, "scan_out"))
    shutil.copytree(Path(args.hints).resolve(), inputs / "hints", dirs_exist_ok=True)

    golden_x = "free"
    findings = inputs / "findings.txt"
    if findings.exists():
        kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
        if kinds & LOOSE_FINDINGS:
            golden_x = "dont_care"
            print(f"equiv_job: the reference holds {', '.join(sorted(kinds & LOOSE_FINDINGS))}, so x is a don't-care")

    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.libs)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{", ".join(CLOCKS)}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/hints']
report_json: report.json
budget_wall_s: {args.budget}
threads: {args.threads}
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
