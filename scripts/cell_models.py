"""Zero-delay Verilog models of kit cells, written at run time from their Liberty."""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\{|\}|[^{}"]+')


def read_text(path):
    data = Path(path).read_bytes()
    if str(path).endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("latin-1").replace("\\\n", " ")


def parse_group(body):
    """Attributes and child groups at the top level of a Liberty group body."""
    attributes, children = {}, []
    depth, text, start, header = 0, "", 0, ""
    for match in TOKEN.finditer(body):
        token = match.group(0)
        if token == "{":
            if depth == 0:
                statements = text.split(";")
                header, text = statements[-1], ";".join(statements[:-1])
                for statement in text.split(";"):
                    if ":" in statement:
                        name, value = statement.split(":", 1)
                        attributes[name.strip()] = value.strip().strip('"')
                text = ""
                start = match.end()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                kind = re.match(r"\s*(\w+)\s*\(([^)]*)\)", header)
                if kind:
                    children.append((kind.group(1), kind.group(2).strip().strip('"'), body[start:match.start()]))
        elif depth == 0:
            text += token
    for statement in text.split(";"):
        if ":" in statement:
            name, value = statement.split(":", 1)
            attributes[name.strip()] = value.strip().strip('"')
    return attributes, children


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.attributes, children = parse_group(body)
        self.pins, self.storage = {}, []
        self.macro = any(kind in ("bus", "memory") for kind, _, _ in children)
        for kind, args, inner in children:
            if kind in ("pin", "bus"):
                self.pins[args] = parse_group(inner)[0]
            elif kind in ("ff", "latch"):
                self.storage.append((kind, [word.strip() for word in args.split(",")], parse_group(inner)[0]))

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction")

    def inputs(self):
        return [pin for pin, values in self.pins.items() if values.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, values in self.pins.items() if values.get("direction") == "output"]


def read_cells(libraries, names, macros=False):
    """Cells of the given names from the Liberty files, first file first. Macros
    (cells with buses or a memory group) need a model of their own, so they are
    left out unless asked for."""
    cells = {}
    wanted = set(names)
    for path in libraries:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth, position = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            cell = Cell(name, text[match.end():position - 1])
            if macros or not cell.macro:
                cells[name] = cell
    return cells


# Liberty expressions: ! and ' invert, then ^, then AND (*, & or a space), then OR (+, |)
def to_verilog(expression):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced expression {expression!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"cannot read expression {expression!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in expression {expression!r}")
    return result


def edge_of(expression):
    expression = expression.replace(" ", "")
    if re.fullmatch(r"\w+", expression):
        return "posedge", expression
    match = re.fullmatch(r"!(\w+)", expression)
    if match:
        return "negedge", match.group(1)
    raise ValueError(f"clock expression {expression!r} is not a single pin")


def model(cell):
    """Verilog text of one cell."""
    pins = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]

    style = cell.attributes.get("clock_gating_integrated_cell")
    if style:
        if not style.startswith("latch_posedge"):
            raise ValueError(f"{cell.name}: clock gate style {style} is not modelled")
        enables = [pin for pin, values in cell.pins.items()
                   if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true"]
        clock = next(pin for pin, values in cell.pins.items() if values.get("clock_gate_clock_pin") == "true")
        output = next(pin for pin, values in cell.pins.items() if values.get("clock_gate_out_pin") == "true")
        lines += ["  reg enable_latched;",
                  f"  always @* if (!{clock}) enable_latched = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & enable_latched;",
                  "endmodule"]
        return "\n".join(lines)

    for kind, (state, complement), values in cell.storage:
        lines += [f"  reg {state};", f"  wire {complement} = ~{state};"]
        if kind == "ff":
            edge, clock = edge_of(values["clocked_on"])
            events = [f"{edge} {clock}"]
            branches = []
            for attribute, level in (("clear", "1'b0"), ("preset", "1'b1")):
                if attribute in values:
                    lines.append(f"  wire {state}_{attribute} = {to_verilog(values[attribute])};")
                    events.append(f"posedge {state}_{attribute}")
                    branches.append(f"if ({state}_{attribute}) {state} <= {level};")
            if values.get("clear_preset_var1") == "H":
                branches.reverse()
            branches.append(f"{state} <= {to_verilog(values['next_state'])};")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + "\n    else ".join(branches))
        else:
            lines.append(f"  always @* if ({to_verilog(values['enable'])}) {state} = {to_verilog(values['data_in'])};")

    for pin in cell.outputs():
        function = cell.pins[pin].get("function")
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cells, path):
    text = ["// Zero-delay models written from the kit's Liberty for one simulation run", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        text.append(model(cells[name]))
        text.append("")
    Path(path).write_text("\n".join(text))
