#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cells"))
import cell_models  # noqa: E402


def fail(message):
    sys.exit(f"chains: {message}")


# structural verilog as written by OpenROAD and Yosys
TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[()\[\]{},;:.=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def bits(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    if not os.path.exists(path):
        fail(f"no netlist {path}")
    text = cell_models.read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expression(module):
        # a net, a bit, a part select, a constant or a concatenation, as a list of bit names, MSB first
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            result = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                result += expression(module)
            position += 1
            return result
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"{path}: unknown constant {token}")
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        position += 1
        name = token
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return bits(name, module.ranges)

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                if tokens[position] not in ("(", ","):
                    module.ports.append(tokens[position])
                position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                position += 1
                declared_range = None
                if tokens[position] == "[":
                    declared_range = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if declared_range:
                            module.ranges[name] = declared_range
                        if token in ("input", "output", "inout"):
                            module.directions[name] = token
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression(module)
                if tokens[position] != "=":
                    fail(f"{path}: cannot read assign near {' '.join(tokens[position:position + 5])}")
                position += 1
                right = expression(module)
                if len(left) != len(right):
                    fail(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
                position += 1
            else:
                master = token
                name = tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    fail(f"{path}: parameterized instance {name}")
                position += 1
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{path}: instance {name} is not connected by name")
                    pin = tokens[position + 1]
                    position += 3
                    connections[pin] = [] if tokens[position] == ")" else expression(module)
                    position += 1
                position += 2
                module.instances.append((master, name, connections))
        position += 1
    return modules


# cell behaviour from Liberty
class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.scan = None
        for args, pin_body in cell_models.groups(body, "pin"):
            direction = cell_models.attribute(pin_body, "direction")
            function = cell_models.attribute(pin_body, "function") or cell_models.attribute(pin_body, "state_function")
            if direction == "input":
                self.inputs.append(args[0])
            elif direction == "output":
                self.outputs[args[0]] = function
        flops = cell_models.groups(body, "ff")
        if flops and "SI" in self.inputs and "SE" in self.inputs:
            (state, inverse), ff = flops[0]
            next_state = cell_models.attribute(ff, "next_state")
            outputs = {}
            for pin, function in self.outputs.items():
                polarity = set()
                for scan_in in (0, 1):
                    for data in (0, 1):
                        value = evaluate(next_state, {"SE": 1, "SI": scan_in, "D": data})
                        polarity.add(evaluate(function, {state: value, inverse: 1 - value}) ^ scan_in)
                if len(polarity) != 1:
                    fail(f"{name}: output {pin} does not follow SI in shift")
                outputs[pin] = polarity.pop()
            self.scan = outputs

    def follow(self, pin, known):
        # the output a path through input pin reaches, and whether it inverts, when the other inputs are known
        if self.scan is not None or pin not in self.inputs or len(self.outputs) != 1:
            return None
        output, function = next(iter(self.outputs.items()))
        if function is None:
            return None
        others = [other for other in self.inputs if other != pin]
        if any(other not in known for other in others):
            return None
        values = []
        for level in (0, 1):
            values.append(evaluate(function, {pin: level, **{other: known[other] for other in others}}))
        if values[0] == values[1]:
            return None
        return output, values[0]


TRANSLATED = {}


def evaluate(function, values):
    if function not in TRANSLATED:
        TRANSLATED[function] = cell_models.translate(function, style="python")
    expression = TRANSLATED[function]
    for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if name not in values:
            raise KeyError(name)
    return eval(expression, {}, dict(values)) & 1


class Tracer:
    def __init__(self, modules, cells, constants):
        self.modules = modules
        self.cells = cells
        self.constants = constants
        self.loads = {}
        self.drivers = {}
        self.cache = {}
        self.values = {}
        self.instances = {}
        for module in modules.values():
            self.instances[module.name] = {name: (master, connections) for master, name, connections in module.instances}
            loads = {}
            drivers = {}
            for master, name, connections in module.instances:
                for pin, nets in connections.items():
                    for index, net in enumerate(nets):
                        width = len(nets)
                        port = pin if width == 1 and (master in self.cells or not self.ranged(master, pin)) else f"{pin}[{self.bit_index(master, pin, index, width)}]"
                        if self.is_output(master, pin):
                            drivers[net] = (master, name, port, connections)
                        else:
                            loads.setdefault(net, []).append((master, name, port))
            for left, right in module.assigns:
                loads.setdefault(right, []).append(("assign", left, None))
                drivers[left] = ("assign", right, None, None)
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers

    def ranged(self, master, pin):
        return master in self.modules and pin in self.modules[master].ranges

    def bit_index(self, master, pin, index, width):
        if master in self.modules and pin in self.modules[master].ranges:
            high, low = self.modules[master].ranges[pin]
            return high - index if high >= low else high + index
        return width - 1 - index

    def is_output(self, master, pin):
        if master in self.cells:
            return pin in self.cells[master].outputs
        if master in self.modules:
            return self.modules[master].directions.get(pin) == "output"
        fail(f"no cell or module {master}")

    def value(self, module, net):
        key = (module.name, net)
        if key not in self.values:
            self.values[key] = None
            self.values[key] = self.known_value(module, net)
        return self.values[key]

    def known_value(self, module, net):
        # constant value of a net in shift, through buffers and gates with known inputs
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in self.constants.get(module.name, {}):
            return self.constants[module.name][net]
        if net not in self.drivers[module.name]:
            return None
        master, name, port, connections = self.drivers[module.name][net]
        if master == "assign":
            return self.value(module, name)
        cell = self.cells.get(master)
        if cell is None or cell.scan is not None:
            return None
        known = {}
        for pin in cell.inputs:
            nets = connections.get(pin, [])
            level = self.value(module, nets[0]) if nets else None
            if level is not None:
                known[pin] = level
        try:
            return evaluate(cell.outputs[port], known)
        except KeyError:
            return None

    def next_stop(self, module, net):
        # scan inputs, output ports and sub-module ports that a net reaches through buffers and known gates
        stops = []
        seen = set()
        pending = [(net, 0)]
        instances = self.instances[module.name]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                stops.append(("port", current, inverted))
            for master, name, port in self.loads[module.name].get(current, []):
                if master == "assign":
                    pending.append((name, inverted))
                    continue
                cell = self.cells.get(master)
                if cell is None:
                    if port.startswith("scan_in["):
                        stops.append(("module", (master, name, port), inverted))
                    continue
                connections = instances[name][1]
                if cell.scan is not None:
                    if port == "SI":
                        stops.append(("flop", (master, name, connections), inverted))
                    continue
                known = {}
                for pin in cell.inputs:
                    if pin != port and connections.get(pin):
                        level = self.value(module, connections[pin][0])
                        if level is not None:
                            known[pin] = level
                step = cell.follow(port, known)
                if step is not None:
                    output, inverts = step
                    for out_net in connections.get(output, []):
                        pending.append((out_net, inverted ^ inverts))
        return stops

    def trace(self, module_name, port):
        # from an input port to the output port it reaches, with flops passed and inversions
        key = (module_name, port)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net = port
        flops = 0
        inverted = 0
        path = []
        while True:
            stops = self.next_stop(module, net)
            if len(stops) != 1:
                where = f"after {flops} flops" + (f" at {path[-1]}" if path else "")
                found = ", ".join(str(stop[1][1] if stop[0] != "port" else stop[1]) for stop in stops[:4])
                result = (None, f"{module_name} chain from {port} {'forks into ' + found if stops else 'ends'} {where}")
                self.cache[key] = result
                return result
            kind, target, polarity = stops[0]
            inverted ^= polarity
            if kind == "port":
                result = ((target, flops, inverted, path), None)
                self.cache[key] = result
                return result
            if kind == "flop":
                master, name, connections = target
                output = [pin for pin in self.cells[master].scan]
                if len(output) != 1:
                    fail(f"{master}: more than one output")
                flops += 1
                inverted ^= self.cells[master].scan[output[0]]
                path.append(name)
                net = connections[output[0]][0] if connections.get(output[0]) else None
                if net is None:
                    result = (None, f"{module_name} chain from {port} ends at the open output of {name}")
                    self.cache[key] = result
                    return result
                continue
            master, name, inner_port = target
            inner, error = self.trace(master, inner_port)
            if error:
                return (None, f"{error}, in {name}")
            out_port, inner_flops, inner_inverted, _ = inner
            flops += inner_flops
            inverted ^= inner_inverted
            path.append(f"{name}/{inner_port}->{out_port}")
            instance = self.instances[module_name][name][1]
            base, _, bit = out_port.partition("[")
            nets = instance.get(base, [])
            index = 0
            if bit:
                high, low = self.modules[master].ranges[base]
                number = int(bit[:-1])
                index = high - number if high >= low else number - high
            if index >= len(nets):
                return (None, f"{module_name} chain from {port} leaves {name} at unconnected {out_port}")
            net = nets[index]


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, for the shift testbench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tile", default="ufd_tile", help="hardened module, whose chains come first and shift on the phase of their pair")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    for path in options.netlists:
        modules.update(read_netlist(path))
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    libraries = sorted({path for pattern in options.liberty for path in glob.glob(pattern)})
    bodies = cell_models.find_cells(libraries, masters)
    cells = {name: Cell(name, body) for name, body in bodies.items()}
    missing = sorted(masters - set(cells))
    if missing:
        fail(f"not in Liberty: {' '.join(missing)}")

    constants = {name: {"test_mode": 1} for name in modules}
    tracer = Tracer(modules, cells, constants)
    top = modules[options.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        fail(f"{options.top} has no scan_in and scan_out buses")
    tiles = [name for master, name, _ in top.instances if master == options.tile]
    tile_chains = 0
    if tiles:
        if options.tile not in modules or "scan_in" not in modules[options.tile].ranges:
            fail(f"no netlist of {options.tile} with a scan_in bus")
        tile_chains = len(bits("scan_in", modules[options.tile].ranges))
    inputs = bits("scan_in", top.ranges)[::-1]
    outputs = bits("scan_out", top.ranges)[::-1]

    rows = []
    failures = 0
    for index, port in enumerate(inputs):
        result, error = tracer.trace(options.top, port)
        phase = 0
        if index < len(tiles) * tile_chains:
            phase = (index // tile_chains) % 4
        if error:
            failures += 1
            print(f"chain {index}: FAIL {error}")
            rows.append((index, 0, 0, phase))
            continue
        out_port, flops, inverted, path = result
        if out_port != outputs[index]:
            failures += 1
            print(f"chain {index}: FAIL reaches {out_port} instead of {outputs[index]}")
            rows.append((index, 0, 0, phase))
            continue
        passed = [step.split("/")[0] for step in path if "/" in step]
        expected = [f"u_tile_{index // tile_chains}"] if index < len(tiles) * tile_chains else []
        if passed != expected:
            failures += 1
            print(f"chain {index}: FAIL passes {' '.join(passed) or 'no tile'} instead of {' '.join(expected) or 'no tile'}")
        rows.append((index, flops, inverted, phase))

    with open(options.output, "w") as handle:
        handle.write(f"// generated by tb/scan/chains.py from {' '.join(options.netlists)}\n")
        handle.write(f"localparam int CHAINS = {len(rows)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(row[1]) for row in rows)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(row[2]) for row in rows)}}};\n")
        handle.write(f"localparam int CHAIN_PHASE [CHAINS] = '{{{', '.join(str(row[3]) for row in rows)}}};\n")
        handle.write(f"localparam int LONGEST = {max(row[1] for row in rows)};\n")
    lengths = [row[1] for row in rows if row[1]]
    print(f"chains: {len(rows)} chains, {len(lengths)} traced, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, {sum(lengths)} flops")
    if failures:
        sys.exit(f"chains: {failures} chains broken")


if __name__ == "__main__":
    main()
