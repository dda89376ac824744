"""Connectivity of a flat gate-level Verilog netlist."""

import re
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    return re.sub(r"\s+", "", name.replace("\\", ""))


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//.*", "", text)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module")
        self.top = module.group(1)
        body = module.group(3)

        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

        self.instances = {}
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((plain(left), plain(right)))
                continue
            if first in KEYWORDS:
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read the statement {statement[:80]!r}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    # A bus pin's concatenation, most significant bit first
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net) if net else None
            self.instances[plain(name)] = (master, pins)

    def masters(self):
        return {master for master, _ in self.instances.values()}
