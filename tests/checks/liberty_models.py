#!/usr/bin/env python3
"""Cell models from Liberty functions."""

import argparse
import gzip
import re
import sys

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
TOKEN = re.compile(r'\s*(?:(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "always", "initial", "parameter", "localparam", "logic", "begin", "end", "if", "else", "function",
            "endfunction", "task", "endtask", "generate", "endgenerate", "genvar", "integer", "real", "case",
            "endcase", "for", "tri", "wand", "wor", "defparam", "specify", "endspecify", "primitive"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise LibertyError(f"cannot read Liberty text near: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            continue
        value = match.group(2) or match.group(3) or match.group(4)
        if value is not None:
            yield value


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def parse_group(items, index, kind, args):
    group = Group(kind, args)
    while index < len(items):
        token = items[index]
        if token == "}":
            return group, index + 1
        name = token
        index += 1
        if index >= len(items):
            break
        if items[index] == ":":
            value = items[index + 1]
            index += 2
            if index < len(items) and items[index] == ";":
                index += 1
            group.attributes[name] = value.strip('"')
            continue
        if items[index] == "(":
            depth = 0
            arguments = []
            while True:
                token = items[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                elif token != ",":
                    arguments.append(token.strip('"'))
                index += 1
            if index < len(items) and items[index] == "{":
                child, index = parse_group(items, index + 1, name, arguments)
                group.groups.append(child)
            else:
                if index < len(items) and items[index] == ";":
                    index += 1
                group.attributes.setdefault(name, arguments)
            continue
        raise LibertyError(f"unexpected Liberty token {items[index]!r} after {name!r}")
    raise LibertyError(f"unterminated Liberty group {kind}")


def cell_segment(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise LibertyError("unterminated cell group")


def read_cells(paths, wanted=None):
    """Parse the cell groups of the Liberty files, only the wanted ones if given."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_START.finditer(text):
            name = match.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            segment = strip_comments(cell_segment(text, match.start()))
            items = list(tokens(segment))
            brace = items.index("{")
            group, _ = parse_group(items, brace + 1, "cell", [name])
            cells[name] = group
    return cells


# Boolean functions, Liberty to Verilog

def function_tokens(expression):
    for match in re.finditer(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])", expression):
        yield match.group(1)
    if re.sub(r"[\sA-Za-z0-9_\[\]\.!'*&+|^()]", "", expression):
        raise LibertyError(f"cannot read function {expression!r}")


def translate(expression, python=False):
    """Translate a Liberty function into a Verilog expression, or a Python one
    on integers 0 and 1."""
    items = list(function_tokens(expression))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1 ^ {primary()})" if python else f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise LibertyError(f"unbalanced function {expression!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = token if python else f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise LibertyError(f"cannot read function {expression!r}")
        while peek() == "'":
            take()
            value = f"(1 ^ {value})" if python else f"~{value}"
        return value

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = either()
    if position != len(items):
        raise LibertyError(f"cannot read function {expression!r}")
    return result


def level(value, variable):
    return {"L": "1'b0", "H": "1'b1", "N": variable, "X": "1'bx"}.get(value)


def edge(expression, name, lines):
    """Event of a flop for a clock, clear or preset expression. A plain pin is
    used directly, to keep the clock free of an extra evaluation step."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", expression)
    if match:
        return f"{'negedge' if match.group(1) else 'posedge'} {match.group(2)}"
    lines.append(f"  wire {name} = {translate(expression)};")
    return f"posedge {name}"


def release(event):
    polarity, signal = event.split()
    return f"{'negedge' if polarity == 'posedge' else 'posedge'} {signal}"


def write_model(name, cell, verilator):
    pins = {}
    for pin in cell.find("pin"):
        for pin_name in pin.args:
            pins[pin_name] = pin
    if cell.find("bus"):
        raise LibertyError(f"{name}: bus pins are not modelled")
    signal_pins = [pin for pin, group in pins.items()
                   if group.attributes.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(signal_pins)});"]
    for pin in signal_pins:
        lines.append(f"  {pins[pin].attributes['direction']} {pin};")
    latch_block = "always_latch" if verilator else "always @*"

    # State of flops, latches and state tables
    for flop in cell.find("ff"):
        state, state_inverted = flop.args
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverted} = ~{state};")
        events = [edge(flop.attributes["clocked_on"], f"{state}_clock", lines)]
        clear = flop.attributes.get("clear")
        preset = flop.attributes.get("preset")
        if clear:
            events.append(edge(clear, f"{state}_clear", lines))
        if preset:
            events.append(edge(preset, f"{state}_preset", lines))
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if clear and preset:
            both = level(flop.attributes.get("clear_preset_var1", "X"), state) or "1'bx"
            branches.append((f"({translate(clear)}) && ({translate(preset)})", both))
        if clear:
            branches.append((translate(clear), "1'b0"))
        if preset:
            branches.append((translate(preset), "1'b1"))
        next_state = translate(flop.attributes["next_state"])
        if branches:
            for position, (condition, value) in enumerate(branches):
                keyword = "if" if position == 0 else "else if"
                lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            lines.append(f"    else {state} <= {next_state};")
        else:
            lines.append(f"    {state} <= {next_state};")

        # Apply the clear and preset again by level once time zero has
        # settled and at each release. Verilator is two-state, so one that is
        # active from time zero, or left active when the other lets go, gives
        # the block above no edge.
        if verilator and branches:
            releases = [release(event) for event in events[1:]]
            lines.append("  initial begin")
            lines.append("    #0;")
            lines.append("    forever begin")
            for position, (condition, value) in enumerate(branches):
                keyword = "if" if position == 0 else "else if"
                lines.append(f"      {keyword} ({condition}) {state} = {value};")
            lines.append(f"      @({' or '.join(releases)});")
            lines.append("    end")
            lines.append("  end")

    # Latches and state tables are written as a select between the new value
    # and the held one, so that an unknown enable gives an unknown state
    for latch in cell.find("latch"):
        state, state_inverted = latch.args
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverted} = ~{state};")
        value = f"({translate(latch.attributes['enable'])}) ? ({translate(latch.attributes['data_in'])}) : {state}"
        if latch.attributes.get("preset"):
            value = f"({translate(latch.attributes['preset'])}) ? 1'b1 : {value}"
        if latch.attributes.get("clear"):
            value = f"({translate(latch.attributes['clear'])}) ? 1'b0 : {value}"
        lines.append(f"  {latch_block} {state} = {value};")

    for table in cell.find("statetable"):
        inputs = table.args[0].split()
        nodes = table.args[1].split()
        if len(nodes) != 1:
            raise LibertyError(f"{name}: only one-node state tables are modelled")
        state = nodes[0]
        rows = [row.strip() for row in table.attributes["table"].replace("\\", "").split(",") if row.strip()]
        loads = []
        highs = []
        for row in rows:
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
                raise LibertyError(f"{name}: cannot read state table row {row!r}")
            if fields[1] != ["-"]:
                raise LibertyError(f"{name}: state table rows that depend on the state are not modelled")
            terms = []
            for signal, value in zip(inputs, fields[0]):
                if value == "H":
                    terms.append(signal)
                elif value == "L":
                    terms.append(f"~{signal}")
                elif value != "-":
                    raise LibertyError(f"{name}: state table value {value!r} is not modelled")
            condition = "(" + (" & ".join(terms) or "1'b1") + ")"
            if fields[2][0] == "N":
                continue
            if fields[2][0] not in ("L", "H"):
                raise LibertyError(f"{name}: state table value {fields[2][0]!r} is not modelled")
            loads.append(condition)
            if fields[2][0] == "H":
                highs.append(condition)
        load = " | ".join(loads) or "1'b0"
        high = " | ".join(highs) or "1'b0"
        lines.append(f"  reg {state};")
        lines.append(f"  {latch_block} {state} = ({load}) ? ({high}) : {state};")

    # Outputs
    for pin in signal_pins:
        group = pins[pin]
        if group.attributes.get("direction") != "output":
            continue
        function = group.attributes.get("function") or group.attributes.get("state_function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {translate(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_cells(paths):
    """Masters instantiated in structural netlists, the modules that they
    define, and the masters of physical cells (instances without pins)."""
    used = set()
    defined = set()
    empty = set()
    instance = r"(?m)^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\("
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        defined.update(re.findall(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)", text))
        for match in re.finditer(instance + r"(\s*\)\s*;)?", text):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            if match.group(2):
                empty.add(master)
            else:
                used.add(master)
    return used, defined, empty - used


def write_models(liberty, cells, output, verilator=False, physical=()):
    found = read_cells(liberty, set(cells))
    missing = sorted(set(cells) - set(found))
    if missing:
        raise LibertyError(f"no Liberty cell for {len(missing)} masters, such as {', '.join(missing[:5])}")
    with open(output, "w") as handle:
        handle.write("// Cell models written by tests/checks/liberty_models.py from the kit's Liberty functions\n\n")
        for name in sorted(found):
            handle.write(write_model(name, found[name], verilator) + "\n\n")
        for name in sorted(physical):
            handle.write(f"module {name} ();\nendmodule\n\n")
    return len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--model", nargs="*", default=[], help="files that define the other modules")
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--verilator", action="store_true", help="write models for two-state Verilator runs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    used, defined, physical = netlist_cells(arguments.netlist + arguments.model)
    cells = (used - defined) | set(arguments.cells)
    count = write_models(arguments.liberty, cells, arguments.out, arguments.verilator, physical - defined)
    print(f"liberty_models: {count} cell models written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError) as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        sys.exit(1)
