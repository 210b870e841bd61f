#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys


def fail(message):
    sys.exit(f"cell_models: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# netlist masters
def used_masters(netlists):
    masters = set()
    defined = set()
    for path in netlists:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        for master, _ in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
            masters.add(master)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    return sorted(masters - defined - keywords)


# liberty groups
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+', re.S)


def tokenize(text):
    return TOKEN.findall(text.replace("\\\n", " "))


def parse_group(tokens, position):
    # a group body until its closing brace, as a list of (name, args, value or body)
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return items, position + 1
        if token in (";", "\n"):
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            value = []
            position += 1
            # some cells end a simple attribute at the line end, without a semicolon
            while tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            items.append((name, None, " ".join(value).strip('"')))
            continue
        while tokens[position] == "\n":
            position += 1
        if tokens[position] != "(":
            fail(f"unexpected token {tokens[position]!r} after {name}")
        args = []
        depth = 1
        position += 1
        while depth:
            token = tokens[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if depth:
                if token not in (",", "\n"):
                    args.append(token.strip('"'))
            position += 1
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            items.append((name, args, body))
        else:
            items.append((name, args, None))
    return items, position


def find_cells(libraries, names):
    wanted = set(names)
    cells = {}
    for path in libraries:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            end = match.end() - 1
            while True:
                char = text[end]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            body, _ = parse_group(tokenize(text[match.end():end + 1]), 0)
            cells[name] = body
    return cells


def attribute(body, name):
    for item_name, args, value in body:
        if item_name == name and args is None:
            return value
    return None


def groups(body, name):
    return [(args, value) for item_name, args, value in body if item_name == name and isinstance(value, list)]


# boolean functions
EXPRESSION = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def translate(function, style="verilog"):
    tokens = EXPRESSION.findall(function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        fail(f"cannot read function {function!r}")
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
            return f"~{primary()}" if style == "verilog" else f"(1 ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"unbalanced function {function!r}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}" if style == "verilog" else token
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}" if style == "verilog" else f"(1 ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = either()
    if position != len(tokens):
        fail(f"trailing tokens in function {function!r}")
    return result


def level(value):
    return {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": None}[value]


# verilog model of one cell
def model(name, body):
    pins = []
    directions = {}
    functions = {}
    for args, pin_body in groups(body, "pin"):
        pin = args[0]
        direction = attribute(pin_body, "direction")
        if direction == "internal":
            continue
        pins.append(pin)
        directions[pin] = direction
        function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
        if direction == "output":
            if function is None:
                functions[pin] = None
            else:
                functions[pin] = translate(function)
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {directions[pin]} {pin};")

    # flip-flops: in four states, an edge from or to X, or an unknown clear or preset, leaves the state unknown unless it would not change
    for args, ff in groups(body, "ff"):
        state, inverse = args
        clock = translate(attribute(ff, "clocked_on"))
        next_state = translate(attribute(ff, "next_state"))
        clear = attribute(ff, "clear")
        preset = attribute(ff, "preset")
        controls = ["posedge clock_pin"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire clock_pin = {clock};"]
        if clear:
            lines.append(f"  wire clear_pin = {translate(clear)};")
            controls.append("posedge clear_pin")
        if preset:
            lines.append(f"  wire preset_pin = {translate(preset)};")
            controls.append("posedge preset_pin")
        both = level(attribute(ff, "clear_preset_var1") or "X")
        for verilator in (True, False):
            lines.append("`ifdef VERILATOR" if verilator else "`else")
            if not verilator:
                lines += ["  reg clock_low;", "  always @(negedge clock_pin) clock_low <= clock_pin === 1'b0;"]
            lines.append(f"  always @({' or '.join(controls)}) begin")
            branch = "if"
            if clear and preset:
                lines.append(f"    if (clear_pin === 1'b1 && preset_pin === 1'b1) {state} <= {both};")
                branch = "else if"
            if clear:
                lines.append(f"    {branch} (clear_pin === 1'b1) {state} <= 1'b0;")
                branch = "else if"
            if preset:
                lines.append(f"    {branch} (preset_pin === 1'b1) {state} <= 1'b1;")
                branch = "else if"
            if verilator:
                lines.append(f"    {'else' if branch != 'if' else ''} {state} <= {next_state};".replace("     ", "    "))
            else:
                unknown = " || ".join(f"{pin}_pin !== 1'b0" for pin, present in (("clear", clear), ("preset", preset)) if present)
                if unknown:
                    lines.append(f"    {branch} ({unknown}) {state} <= 1'bx;")
                    branch = "else if"
                lines += [
                    f"    {branch} (clock_pin === 1'b1 && clock_low === 1'b1) {state} <= {next_state};",
                    f"    else if ({state} !== {next_state}) {state} <= 1'bx;",
                    "    if (clock_pin !== 1'b0) clock_low <= 1'b0;",
                ]
            lines.append("  end")
        lines.append("`endif")

    # latches
    for args, latch in groups(body, "latch"):
        state, inverse = args
        enable = translate(attribute(latch, "enable"))
        data = translate(attribute(latch, "data_in"))
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            "  always @* begin",
            f"    if ({enable} === 1'b1) {state} = {data};",
            f"    else if ({enable} !== 1'b0 && {state} !== {data}) {state} = 1'bx;",
            "  end",
        ]

    # state tables with one internal node, as in the clock gates
    for args, table in groups(body, "statetable"):
        inputs = args[0].split()
        nodes = args[1].split()
        if len(nodes) != 1:
            fail(f"{name}: state table with {len(nodes)} nodes")
        node = nodes[0]
        rows = [row.strip() for row in attribute(table, "table").split(",") if row.strip()]
        lines += [f"  reg {node};", "  always @* begin"]
        branch = "if"
        for row in rows:
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
                fail(f"{name}: cannot read state table row {row!r}")
            terms = [f"{pin} === {level(value)}" for pin, value in zip(inputs, fields[0]) if value != "-"]
            condition = " && ".join(terms) or "1'b1"
            target = level(fields[2][0])
            action = f"{node} = {target};" if target else f"{node} = {node};"
            lines.append(f"    {branch} ({condition}) {action}")
            branch = "else if"
        lines += [f"    else {node} = 1'bx;", "  end"]

    if not functions:
        fail(f"{name}: no output pin")
    for pin, function in functions.items():
        if function is None:
            fail(f"{name}: output {pin} without a function")
        lines.append(f"  assign {pin} = {function};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the ASAP7 cells that netlists use, from Liberty")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--skip", action="append", default=[], help="master that has its own model")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    libraries = sorted({path for pattern in options.liberty for path in glob.glob(pattern)})
    if not libraries:
        fail(f"no Liberty file matches {options.liberty}")
    masters = [master for master in used_masters(options.netlists) if master not in options.skip]
    cells = find_cells(libraries, masters)
    missing = [master for master in masters if master not in cells]
    if missing:
        fail(f"not in Liberty: {' '.join(missing)}")

    text = [f"// generated by tb/cells/cell_models.py from {len(libraries)} Liberty files, for {len(masters)} cells"]
    for master in masters:
        text.append(model(master, cells[master]))
    with open(options.output, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print(f"cell_models: {len(masters)} cells written to {options.output}")


if __name__ == "__main__":
    main()
