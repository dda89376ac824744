#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that the routed netlist lacks.

Both netlists are simulated on the same random register states and inputs, 64
patterns to a word. A register, clock gate, macro or output port whose input
net gets other values in the new netlist is a changed endpoint. From each one
we walk back through the new netlist and copy gates until we reach a net whose
values equal those of a net of the routed netlist (or their complement, through
a new inverter), so the patch holds only the logic that the change needs. A net
whose values are almost constant over the patterns is never matched, because a
rare function could hide behind it. Equivalence of the patched netlist with the
new RTL is proved afterwards; this script only proposes the patch.
"""

import argparse
import fnmatch
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402
from netlist import Netlist  # noqa: E402

WORDS = 256
MIN_SPLIT = 24
SCAN_ZERO = ("scan_en",)


# Cells and netlists, read by the project's own readers into plain tables

def library_cell(cell):
    pins = {}
    for pin, values in cell.pins.items():
        pins[pin] = {"direction": values.get("direction", "input"), "function": values.get("function"),
                     "clock": values.get("clock") == "true"}
    kind, state = "comb", None
    if cell.attributes.get("clock_gating_integrated_cell"):
        kind = "gate"
    elif cell.storage:
        kind, state = cell.storage[0][0], tuple(cell.storage[0][1])
    elif cell.macro:
        kind = "macro"
    return {"pins": pins, "kind": kind, "state": state}


def read_library(paths, masters):
    cells = cell_models.read_cells(paths, masters, macros=True)
    return {name: library_cell(cell) for name, cell in cells.items()}


def read_netlist(path):
    design = Netlist(path)
    cells = {}
    for name, (master, pins) in design.instances.items():
        cells[name] = {"master": master, "pins": {pin: net for pin, net in pins.items() if net}}
    return {"inputs": [port for port, direction in design.ports.items() if direction == "input"],
            "outputs": [port for port, direction in design.ports.items() if direction == "output"],
            "cells": cells, "assigns": design.assigns}


def pin_info(library, pin, default=KeyError):
    info = library["pins"].get(pin) or library["pins"].get(pin.split("[")[0])
    if info is None and default is KeyError:
        raise KeyError(pin)
    return info


# A Liberty function as Python on 64-bit words, through its Verilog form
def compile_function(text):
    expression = cell_models.to_verilog(text).replace("1'b0", "ZERO").replace("1'b1", "ONE")
    expression = re.sub(r"[A-Za-z_][\w\[\]]*", lambda name: name.group(0) if name.group(0) in ("ZERO", "ONE")
                        else "v[%r]" % name.group(0), expression)
    return eval("lambda v, ZERO, ONE: " + expression)


# Values of the sources: registers by instance, macro outputs by pin, inputs
# by port. Each source's bias pattern follows its group (its name without
# indices), so whole vectors are often mostly 0 or mostly 1 together.

def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Sources:
    def __init__(self, seed):
        self.seed = seed
        self.values = {}
        self.biases = {}

    def rng(self, name):
        digest = hashlib.sha256(("%d/%s" % (self.seed, name)).encode()).digest()
        return np.random.default_rng(int.from_bytes(digest[:8], "little"))

    def bias(self, group):
        if group not in self.biases:
            draw = self.rng("bias/" + group).beta(0.35, 0.35, WORDS * 64)
            self.biases[group] = draw
        return self.biases[group]

    def value(self, name):
        if name not in self.values:
            if name in SCAN_ZERO:
                self.values[name] = np.zeros(WORDS, dtype=np.uint64)
            else:
                bits = self.rng(name).random(WORDS * 64) < self.bias(group_of(name))
                self.values[name] = np.packbits(bits, bitorder="little").view(np.uint64).copy()
        return self.values[name]


def register_key(name):
    return name.split("$")[0]


def simulate(netlist, cells, sources):
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    values = {"1'b0": zero, "1'b1": one, "1'h0": zero, "1'h1": one}
    for port in netlist["inputs"]:
        values[port] = sources.value(port)
    pending = {}
    drivers = {}
    for name, cell in netlist["cells"].items():
        library = cells.get(cell["master"])
        if library is None:
            raise ValueError("no Liberty cell for %s (%s)" % (cell["master"], name))
        for pin, net in cell["pins"].items():
            info = pin_info(library, pin, None)
            if info is None:
                raise ValueError("pin %s of %s not in Liberty" % (pin, cell["master"]))
            if info["direction"] == "output":
                drivers[net] = (name, pin)
        if library["kind"] in ("ff", "latch"):
            state = sources.value(register_key(name))
            for pin, net in cell["pins"].items():
                info = pin_info(library, pin)
                if info["direction"] == "output":
                    function = (info["function"] or "").strip()
                    if function in library["state"][:1]:
                        values[net] = state
                    elif function in library["state"][1:]:
                        values[net] = ~state
                    else:
                        raise ValueError("output %s of %s is not its state" % (pin, cell["master"]))
        elif library["kind"] in ("gate", "macro"):
            for pin, net in cell["pins"].items():
                if pin_info(library, pin)["direction"] == "output":
                    values[net] = sources.value(name + "/" + pin)
        else:
            pending[name] = cell
    for left, right in netlist["assigns"]:
        drivers[left] = ("assign", right)
    compiled = {}
    state = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = sources.value("undriven/" + current)
                stack.pop()
                continue
            name, pin = driver
            if name == "assign":
                if pin in values:
                    values[current] = values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell = pending[name]
            library = cells[cell["master"]]
            inputs = [net_in for pin_in, net_in in cell["pins"].items()
                      if pin_info(library, pin_in)["direction"] != "output"]
            missing = [net_in for net_in in inputs if net_in not in values]
            if missing:
                if state.get(name) == "open":
                    raise ValueError("combinational loop at %s" % name)
                state[name] = "open"
                stack.extend(missing)
                continue
            state[name] = "done"
            variables = {pin_in: values[net_in] for pin_in, net_in in cell["pins"].items()
                         if pin_info(library, pin_in)["direction"] != "output"}
            for pin_out, net_out in cell["pins"].items():
                info = pin_info(library, pin_out)
                if info["direction"] == "output":
                    key = (cell["master"], pin_out)
                    if key not in compiled:
                        compiled[key] = compile_function(info["function"])
                    values[net_out] = np.asarray(compiled[key](variables, zero, one), dtype=np.uint64)
            stack.pop()

    for net in list(drivers):
        visit(net)
    for cell in netlist["cells"].values():
        for net in cell["pins"].values():
            visit(net)
    for port in netlist["outputs"]:
        visit(port)
    return values, drivers


def endpoints(netlist, cells):
    """(instance, pin) -> net for every input of a register, clock gate or macro, and each output port"""
    found = {}
    for name, cell in netlist["cells"].items():
        library = cells[cell["master"]]
        if library["kind"] == "comb":
            continue
        for pin, net in cell["pins"].items():
            info = pin_info(library, pin)
            if info["direction"] != "output" and not info["clock"]:
                found[(register_key(name) if library["kind"] in ("ff", "latch") else name, pin)] = net
    for port in netlist["outputs"]:
        found[("port", port)] = port
    return found


def split_count(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return min(ones, WORDS * 64 - ones)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--ignore-pins", nargs="*", default=["SE", "SI"],
                        help="register pins that only the routed netlist has")
    parser.add_argument("--ignore-ports", nargs="*", default=["scan_out*"],
                        help="output ports that scan insertion drives in the routed netlist only")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", help="the patch as Tcl lists, for the ECO script")
    parser.add_argument("--removed-toml", help="the removed gates as the sign-off configuration's [frozen] exceptions")
    args = parser.parse_args()

    old = read_netlist(args.old)
    new = read_netlist(args.new)
    masters = {cell["master"] for design in (old, new) for cell in design["cells"].values()}
    cells = read_library(args.libs, masters)
    sources = Sources(args.seed)
    old_values, old_drivers = simulate(old, cells, sources)
    new_values, new_drivers = simulate(new, cells, sources)

    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    missing = sorted(set(new_ends) - set(old_ends))
    if missing:
        sys.exit("eco_patch: %d endpoints of the new netlist are not in the routed one, first %s"
                 % (len(missing), missing[:5]))
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] == "port" and any(fnmatch.fnmatch(key[1], pattern) for pattern in args.ignore_ports):
            continue
        if not np.array_equal(new_values[net], old_values[old_ends[key]]):
            changed.append(key)
    extra = [key for key in old_ends if key not in new_ends and key[1] not in args.ignore_pins]
    print("eco_patch: %d endpoints compared, %d changed, %d only in the routed netlist"
          % (len(new_ends), len(changed), len(extra)))

    # Index of the routed netlist's nets by their values
    exact = {}
    for net, value in old_values.items():
        if net in old_drivers or net in old["inputs"]:
            if split_count(value) >= MIN_SPLIT:
                exact.setdefault(value.tobytes(), net)

    # Walk back from each changed endpoint
    mapped = {}
    new_cells = []
    inverters = {}
    counter = [0]

    def new_net_name():
        counter[0] += 1
        return "%s_net_%d" % (args.prefix, counter[0])

    def resolve(net):
        if net in mapped:
            return mapped[net]
        value = new_values[net]
        hit = exact.get(value.tobytes())
        if hit is not None:
            mapped[net] = {"old": hit}
            return mapped[net]
        hit = exact.get((~value).tobytes())
        if hit is not None:
            if hit not in inverters:
                name = new_net_name()
                new_cells.append({"name": "%s_inv_%d" % (args.prefix, len(inverters)), "master": args.inverter,
                                  "pins": {"A": {"old": hit}, "Y": {"new": name}}})
                inverters[hit] = name
            mapped[net] = {"new": inverters[hit]}
            return mapped[net]
        driver = new_drivers.get(net)
        if driver is None or driver[0] == "assign" or net in new["inputs"]:
            raise SystemExit("eco_patch: net %s has no match in the routed netlist and no gate to copy" % net)
        name, pin = driver
        cell = new["cells"][name]
        library = cells[cell["master"]]
        if library["kind"] != "comb":
            raise SystemExit("eco_patch: source %s of net %s has no match in the routed netlist" % (name, net))
        outputs = {pin_out: net_out for pin_out, net_out in cell["pins"].items()
                   if pin_info(library, pin_out)["direction"] == "output"}
        for net_out in outputs.values():
            mapped[net_out] = {"new": new_net_name()}
        copy = {"name": "%s_%d" % (args.prefix, len(new_cells)), "master": cell["master"],
                "pins": {pin_out: mapped[net_out] for pin_out, net_out in outputs.items()}, "from": name}
        new_cells.append(copy)
        for pin_in, net_in in cell["pins"].items():
            if pin_info(library, pin_in)["direction"] != "output":
                copy["pins"][pin_in] = resolve(net_in)
        return mapped[net]

    sys.setrecursionlimit(100000)
    reconnect = []
    for key in changed:
        instance, pin = key
        target = resolve(new_ends[key])
        old_instance = next(name for name in old["cells"] if register_key(name) == instance) \
            if instance != "port" else "port"
        reconnect.append({"instance": old_instance, "pin": pin, "net": target,
                          "old_net": old_ends[key]})

    # Gates of the routed netlist that drive nothing once the endpoints move
    loads = defaultdict(int)
    for name, cell in old["cells"].items():
        library = cells[cell["master"]]
        for pin, net in cell["pins"].items():
            if pin_info(library, pin)["direction"] != "output":
                loads[net] += 1
    for port in old["outputs"]:
        loads[port] += 1
    for item in reconnect:
        loads[item["old_net"]] -= 1
    for copy in new_cells:
        for pin, ref in copy["pins"].items():
            if "old" in ref and pin_info(cells[copy["master"]], pin)["direction"] != "output":
                loads[ref["old"]] += 1
    dead = []
    work = [item["old_net"] for item in reconnect]
    seen = set()
    while work:
        net = work.pop()
        if loads[net] > 0 or net not in old_drivers or old_drivers[net][0] == "assign":
            continue
        name = old_drivers[net][0]
        if name in seen:
            continue
        cell = old["cells"][name]
        library = cells[cell["master"]]
        if library["kind"] != "comb":
            continue
        outputs = [net_out for pin_out, net_out in cell["pins"].items()
                   if pin_info(library, pin_out)["direction"] == "output"]
        if any(loads[net_out] > 0 for net_out in outputs):
            continue
        seen.add(name)
        dead.append(name)
        for pin_in, net_in in cell["pins"].items():
            if pin_info(library, pin_in)["direction"] != "output":
                loads[net_in] -= 1
                work.append(net_in)

    masters = defaultdict(int)
    for copy in new_cells:
        masters[copy["master"]] += 1
    print("eco_patch: %d cells to add (%d inverters), %d cells left without loads, %d endpoints to reconnect"
          % (len(new_cells), len(inverters), len(dead), len(reconnect)))
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print("eco_patch:   %5d %s" % (count, master))
    groups = defaultdict(int)
    for key in changed:
        groups[group_of(key[0]) + "/" + key[1]] += 1
    for group, count in sorted(groups.items()):
        print("eco_patch: changed %s x%d" % (group, count))
    with open(args.output, "w") as handle:
        json.dump({"cells": new_cells, "reconnect": reconnect, "dead": dead,
                   "changed": ["%s/%s" % key for key in changed]}, handle, indent=1)
    if args.tcl:
        write_tcl(args.tcl, new_cells, reconnect, dead, args)
    if args.removed_toml:
        with open(args.removed_toml, "w") as handle:
            handle.write("# Written by scripts/eco_patch.py (make eco2-removed): the gates that the ECO\n"
                         "# removes because the patch leaves them without loads\n[frozen]\nexcept = [\n")
            for name in sorted(dead):
                handle.write('  "%s",\n' % name)
            handle.write("]\n")


def reference(ref):
    return "{%s:%s}" % (("old", ref["old"]) if "old" in ref else ("new", ref["new"]))


def write_tcl(path, new_cells, reconnect, dead, args):
    with open(path, "w") as handle:
        handle.write("# Written by scripts/eco_patch.py from %s and %s; do not edit\n" % (args.old, args.new))
        handle.write("set patch_cells {\n")
        for copy in new_cells:
            pins = " ".join("%s %s" % (pin, reference(ref)) for pin, ref in sorted(copy["pins"].items()))
            handle.write("  {%s %s {%s}}\n" % (copy["name"], copy["master"], pins))
        handle.write("}\nset patch_reconnect {\n")
        for item in reconnect:
            handle.write("  {{%s} %s %s}\n" % (item["instance"], item["pin"], reference(item["net"])))
        handle.write("}\nset patch_dead {\n")
        for name in dead:
            handle.write("  {%s}\n" % name)
        handle.write("}\n")


if __name__ == "__main__":
    main()
