#!/usr/bin/env python3
"""Run the reset check on the RTL and, when given, on a netlist, in the four-state simulator."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from netlist import Netlist  # noqa: E402

TESTBENCH = Path(__file__).resolve().parent / "tb_reset_xcheck.sv"
LOAD_WATCH = Path(__file__).resolve().parent / "tb_reset_xcheck_loads.sv"
PHASES = 8


def simulate(simulator, files, out, label, watch_loads):
    out.mkdir(parents=True, exist_ok=True)
    benches = [TESTBENCH, LOAD_WATCH] if watch_loads else [TESTBENCH]
    command = shlex.split(simulator) + ["tb_reset_xcheck"] + [str(path) for path in benches + list(files)]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log = out / "simulation.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    phases = re.findall(r"^phase (\S+)\s+(\d+) unknown events", text, re.M)
    watch = re.search(r"^load enable watch: (\d+) handshake sources, (\d+) with a reset during a load, (\d+) changes", text, re.M)
    passed = result.returncode == 0 and "RESET XCHECK PASS" in text and len(phases) == PHASES \
        and all(events == "0" for _, events in phases)
    # The load enable watch binds into the handshake modules, which only the RTL has
    if watch_loads:
        passed = passed and watch is not None and watch.group(3) == "0"
    print(f"{label}:")
    for name, events in phases:
        print(f"  after {name:<12} {events:>4} unknown events")
    for line in re.findall(r"^.* unknown:.*$|^.* toggled only .*$", text, re.M)[:12]:
        print(f"  {line.strip()}")
    if watch_loads:
        print("  load enables of the handshake sources, watched in this RTL run only:")
        for line in re.findall(r"^load watch .*$|^load enable watch: .*$|^.* between edges of its clock.*$", text, re.M)[:16]:
            print(f"    {line.strip()}")
        if watch is None:
            print("    no summary of the load enable watch in the log")
    else:
        print("  load enables not watched: the netlist has no handshake modules to bind to")
    if not passed and len(phases) < PHASES:
        print("  " + "\n  ".join(text.splitlines()[-5:]))
    print(f"  {'PASS' if passed else 'FAIL'} (simulator exit {result.returncode}, log {log})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit cells and macros")
    parser.add_argument("--netlist", help="a synthesized or placed netlist to run as well")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of the netlist's cells")
    parser.add_argument("--out", default="build/checks/reset_xcheck")
    args = parser.parse_args()

    simulator = os.environ.get("SIM_CHECK", "")
    if not simulator:
        print("reset_xcheck: SIM_CHECK (the simulator command from the tools make include) is not set")
        return 1
    out = Path(args.out)

    try:
        design = json.loads(Path(args.design).read_text())
        sources = [Path(path) for path in design["files"]]
        missing = [str(path) for path in sources + [Path(path) for path in args.models] if not path.exists()]
        if missing:
            raise ValueError(f"missing {' '.join(missing)}")
    except (OSError, ValueError, KeyError) as error:
        print(f"reset_xcheck: cannot read the sources: {error}")
        return 1

    passed = simulate(simulator, sources + [Path(path) for path in args.models], out / "rtl", "RTL", True)

    if args.netlist:
        try:
            netlist = Netlist(args.netlist)
            cells = cell_models.read_cells(args.libs, netlist.masters())
            macro_models = [Path(path) for path in args.models if Path(path).stem in netlist.masters() - set(cells)]
            missing = netlist.masters() - set(cells) - {path.stem for path in macro_models}
            if missing:
                raise ValueError(f"no Liberty or model for {' '.join(sorted(missing))}")
            (out / "netlist").mkdir(parents=True, exist_ok=True)
            cell_models.write_models(cells, out / "netlist" / "cells.v")
        except (OSError, ValueError) as error:
            print(f"reset_xcheck: cannot read the netlist: {error}")
            return 1
        files = [Path(args.netlist), out / "netlist" / "cells.v"] + macro_models
        passed &= simulate(simulator, files, out / "netlist", f"netlist {args.netlist}", False)

    print(f"reset_xcheck: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
