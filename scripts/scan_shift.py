#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist and shift a pattern through it in simulation, with random values on
every functional input."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from netlist import Netlist  # noqa: E402

CHAINS = 8


def evaluate(expression, values):
    """Value of a Verilog expression from to_verilog, for 0 and 1 inputs."""
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), text)
    return eval(text) & 1


class Kinds:
    """How each master passes a scan bit: buffer, inverter or scan flop."""

    def __init__(self, cells):
        self.cells = cells
        self.kind = {}
        for name, cell in cells.items():
            outputs, inputs = cell.outputs(), cell.inputs()
            if cell.storage and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
                self.kind[name] = self.flop(cell)
            elif not cell.storage and len(inputs) == 1 and len(outputs) == 1:
                function = cell_models.to_verilog(cell.pins[outputs[0]]["function"])
                follows = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
                if follows in ([0, 1], [1, 0]):
                    self.kind[name] = ("buffer", inputs[0], follows == [1, 0])

    @staticmethod
    def flop(cell):
        kind, (state, complement), values = cell.storage[0]
        edge, _ = cell_models.edge_of(values["clocked_on"])
        next_state = cell_models.to_verilog(values["next_state"])
        inputs = cell.inputs()
        stored = set()
        for scan_in in (0, 1):
            for data in (0, 1):
                point = {pin: 0 for pin in inputs}
                point.update(SE=1, SI=scan_in, D=data)
                stored.add((scan_in, evaluate(next_state, point)))
        if len(stored) != 2 or len({value for _, value in stored}) != 2:
            raise ValueError(f"{cell.name}: SE = 1 does not select SI")
        output = cell.outputs()[0]
        function = cell.pins[output]["function"].strip()
        inverted = dict(stored)[1] == 0
        if function == complement:
            inverted = not inverted
        elif function != state:
            raise ValueError(f"{cell.name}: output {output} is not the stored bit")
        return ("flop", "SI", inverted, "rise" if edge == "posedge" else "fall", output)


def trace(design, kinds, index):
    """Scan flops from scan_in[index] to scan_out[index], and the inversions on the way."""
    driver = {}
    for name, (master, pins) in design.instances.items():
        cell = kinds.cells.get(master)
        for pin, net in pins.items():
            if net and cell and cell.direction(pin) == "output":
                driver[net] = (name, master, pin)
    for left, right in design.assigns:
        driver[left] = ("assign", None, right)

    flops, inversions, seen = [], 0, set()
    net = f"scan_out[{index}]"
    while True:
        if net == f"scan_in[{index}]":
            break
        if net in design.ports:
            if design.ports[net] == "input":
                raise ValueError(f"reaches the port {net} instead of scan_in[{index}]")
        if net not in driver:
            raise ValueError(f"net {net} has no driver")
        name, master, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        if name in seen:
            raise ValueError(f"loops at {name}")
        seen.add(name)
        kind = kinds.kind.get(master)
        if kind is None:
            raise ValueError(f"{net} is driven by {master} {name}, not a buffer or a scan flop")
        pins = design.instances[name][1]
        if kind[0] == "buffer":
            inversions += kind[2]
        else:
            flops.append((name, kind[3]))
            inversions += kind[2]
        net = pins.get(kind[1])
        if net is None:
            raise ValueError(f"{name} has nothing on its {kind[1]} pin")
    flops.reverse()
    return flops, inversions % 2


def latency(flops):
    """scan_clk cycles from driving a bit on scan_in to sampling it on scan_out.

    The testbench drives scan_in a quarter period after each rising edge and
    samples scan_out an eighth before the next one. Each flop takes the bit at
    its next active edge."""
    time = 0.25
    for _, edge in flops:
        time = math.floor(time) + 1 if edge == "rise" else math.floor(time - 0.5) + 1.5
    return math.ceil(time - 0.875)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--macro-models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--testbench", default=str(Path(__file__).resolve().parent / "tb_scan.sv"))
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--pattern-bits", type=int, default=256)
    args = parser.parse_args()

    simulator = os.environ.get("SIM_CHECK", "")
    if not simulator:
        print("scan_shift: SIM_CHECK (the simulator command from the tools make include) is not set")
        return 1
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        design = Netlist(args.netlist)
        macros = {re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M).group(1) for path in args.macro_models}
        cells = cell_models.read_cells(args.libs, design.masters() - macros)
        missing = design.masters() - macros - set(cells)
        if missing:
            raise ValueError(f"no Liberty or model for {' '.join(sorted(missing))}")
        kinds = Kinds(cells)
    except (OSError, ValueError, AttributeError) as error:
        print(f"scan_shift: cannot read the design: {error}")
        return 1

    # Chains, from the netlist itself
    print(f"scan_shift: {args.netlist}")
    print(f"{'chain':<6} {'flops':>6} {'falling':>8} {'rising':>7} {'inverted':>9} {'latency':>8}  first and last flop")
    chains, chained, broken = [], set(), 0
    for index in range(CHAINS):
        try:
            flops, inverted = trace(design, kinds, index)
            if not flops:
                raise ValueError("holds no flop")
        except ValueError as error:
            print(f"{index:<6} not stitched: {error}")
            broken += 1
            continue
        falling = sum(1 for _, edge in flops if edge == "fall")
        cycles = latency(flops)
        chains.append((index, cycles, inverted))
        chained.update(name for name, _ in flops)
        print(f"{index:<6} {len(flops):>6} {falling:>8} {len(flops) - falling:>7} {inverted:>9} {cycles:>8}  "
              f"{flops[0][0]} ... {flops[-1][0]}")
    if broken:
        print(f"scan_shift: FAIL ({broken} chains cannot be traced)")
        return 1
    scan_flops = {name for name, (master, _) in design.instances.items() if kinds.kind.get(master, ("",))[0] == "flop"}
    left_out = sorted(scan_flops - chained)
    print(f"{len(chained)} of {len(scan_flops)} scan flops are on the chains")
    if left_out:
        print(f"scan_shift: FAIL ({len(left_out)} scan flops on no chain, such as {left_out[0]})")
        return 1

    # Simulation
    cell_models.write_models(cells, out / "cells.v")
    command = shlex.split(simulator) + ["tb_scan", args.testbench, args.netlist, str(out / "cells.v")]
    command += args.macro_models + [f"+pattern_bits={args.pattern_bits}"]
    for index, cycles, inverted in chains:
        command += [f"+latency{index}={cycles}", f"+invert{index}={inverted}"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log = out / "simulation.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    reported = re.findall(r"^chain (\d+): latency \d+, inverted \d+, (\d+) bits compared, (\d+) mismatches", text, re.M)
    for line in re.findall(r"^chain \d+: .*$", text, re.M):
        print(line)
    changes = re.search(r"^functional inputs changed (\d+) times", text, re.M)
    if changes:
        print(changes.group(0))
    passed = result.returncode == 0 and "SCAN PASS" in text and len(reported) == CHAINS \
        and all(int(bits) > 0 and int(wrong) == 0 for _, bits, wrong in reported) \
        and changes is not None and int(changes.group(1)) > 0
    if not passed and len(reported) < CHAINS:
        print("\n".join(text.splitlines()[-5:]))
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} (simulator exit {result.returncode}, log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
