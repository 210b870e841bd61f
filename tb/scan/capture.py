#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402
from chains import cell_models  # noqa: E402

UNKNOWN = 2
SEED = 20261225

# inputs that the benches drive themselves, and their level in capture
CONTROLS = {"clk": None, "core_clk": None, "ahb_hclk": None, "scan_in": 0, "scan_en": 0, "test_mode": 1}
RESETS = {"rst_n": 1, "core_rst_n": 1, "ahb_hresetn": 1}

MEMORIES = {
    "fakeram_256x64": {"kind": "ram", "words": 256, "width": 64},
    "fakeram_256x128": {"kind": "ram", "words": 256, "width": 128},
    "fakeregfile_64x64": {"kind": "regfile", "words": 64, "width": 64},
}


def fail(message):
    sys.exit(f"capture: {message}")


def name_of(path):
    return path.replace("\\", "")


# stimulus, the same for the bench and the expected state
def load_bits(chain, edges):
    generator = random.Random(SEED * 1000 + chain)
    return [generator.getrandbits(1) for _ in range(edges)]


def held_inputs(top):
    generator = random.Random(SEED)
    values = {}
    for port in top.ports:
        if top.directions.get(port) != "input":
            continue
        width = len(chains.bits(port, top.ranges))
        if port in CONTROLS:
            values[port] = CONTROLS[port]
        elif port in RESETS:
            values[port] = RESETS[port]
        else:
            values[port] = generator.getrandbits(width)
    return values


# liberty behaviour of every master
class Master:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        for args, pin_body in cell_models.groups(body, "pin"):
            direction = cell_models.attribute(pin_body, "direction")
            function = cell_models.attribute(pin_body, "function")
            if direction == "input":
                self.inputs.append(args[0])
            elif direction == "output":
                self.outputs[args[0]] = function
        flops = cell_models.groups(body, "ff")
        tables = cell_models.groups(body, "statetable")
        if cell_models.groups(body, "latch"):
            fail(f"{name}: latch cells are not modelled")
        if tables:
            if set(self.inputs) != {"CLK", "ENA", "SE"}:
                fail(f"{name}: state table of a cell other than a clock gate")
            self.kind = "gate"
            return
        if flops:
            (state, inverse), ff = flops[0]
            self.kind = "flop"
            self.clock = cell_models.attribute(ff, "clocked_on")
            if self.clock not in self.inputs:
                fail(f"{name}: clocked on {self.clock}")
            data = [pin for pin in self.inputs if pin != self.clock]
            self.next_state = compile_function(cell_models.attribute(ff, "next_state"), data)
            self.scan = "SI" in self.inputs and "SE" in self.inputs
            self.output_functions = {pin: compile_function(function, [state, inverse]) for pin, function in self.outputs.items()}
            return
        self.functions = [(pin, compile_function(function, self.inputs)) for pin, function in self.outputs.items()]


def compile_function(function, names):
    expression = cell_models.translate(function, style="python")
    used = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not used <= set(names):
        fail(f"function {function!r} reads {sorted(used - set(names))}")
    code = eval(f"lambda {', '.join(names) or '_unused=0'}: ({expression}) & 1")

    def three_state(*values):
        if UNKNOWN not in values:
            return code(*values)
        unknown = [index for index, value in enumerate(values) if value == UNKNOWN]
        results = set()
        for choice in range(1 << len(unknown)):
            trial = list(values)
            for bit, index in enumerate(unknown):
                trial[index] = (choice >> bit) & 1
            results.add(code(*trial))
            if len(results) > 1:
                return UNKNOWN
        return results.pop()

    three_state.plain = code
    return three_state


# flat connectivity across the hierarchy
class Design:
    def __init__(self, modules, top, masters):
        self.parent = []
        self.ids = {}
        self.names = []
        self.cells = []
        self.masters = masters
        self.constant = {self.net("1'b0"): 0, self.net("1'b1"): 1}
        self.visit(modules, modules[top], "")
        roots = {}
        for index in range(len(self.parent)):
            root = self.find(index)
            roots.setdefault(root, len(roots))
        self.count = len(roots)
        self.net_of = [roots[self.find(index)] for index in range(len(self.parent))]
        self.label = [None] * self.count
        for index, name in enumerate(self.names):
            net = self.net_of[index]
            if self.label[net] is None or name.count("/") < self.label[net].count("/"):
                self.label[net] = name
        self.constant = {self.net_of[net]: value for net, value in self.constant.items()}
        self.cells = [(master, path, {pin: [self.net_of[net] for net in nets] for pin, nets in pins.items()})
                      for master, path, pins in self.cells]

    def net(self, name, prefix=""):
        key = name if name.startswith("1'b") else prefix + name
        if key not in self.ids:
            self.ids[key] = len(self.parent)
            self.parent.append(len(self.parent))
            self.names.append(key)
        return self.ids[key]

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def visit(self, modules, module, prefix):
        for port in module.ports:
            for bit in chains.bits(port, module.ranges):
                self.net(bit, prefix)
        for left, right in module.assigns:
            self.join(self.net(left, prefix), self.net(right, prefix))
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                inner = prefix + name + "/"
                for pin, nets in connections.items():
                    if not nets:
                        continue
                    ports = chains.bits(pin, child.ranges)
                    if len(ports) != len(nets):
                        fail(f"{name}.{pin}: {len(nets)} bits on a {len(ports)}-bit port")
                    for port, net in zip(ports, nets):
                        self.join(self.net(port, inner), self.net(net, prefix))
                self.visit(modules, child, inner)
            else:
                self.cells.append((master, prefix + name, {pin: [self.net(net, prefix) for net in nets]
                                                           for pin, nets in connections.items()}))


class Evaluator:
    def __init__(self, design, inputs, top):
        self.design = design
        self.values = bytearray([UNKNOWN]) * design.count
        self.fixed = dict(design.constant)
        for port, value in inputs.items():
            if value is None:
                continue
            for index, bit in enumerate(reversed(chains.bits(port, top.ranges))):
                self.fixed[design.net_of[design.ids[bit]]] = (value >> index) & 1
        self.flops = []
        self.gates = {}
        self.memories = []
        self.driver = {}
        combinational = []
        for master_name, path, pins in design.cells:
            if master_name in MEMORIES:
                self.memories.append(Memory(master_name, path, pins))
                continue
            master = design.masters[master_name]
            single = {pin: nets[0] if nets else None for pin, nets in pins.items()}
            if master.kind == "gate":
                self.gates[single.get("GCLK")] = (path, single.get("CLK"), single.get("ENA"))
                self.driver[single.get("GCLK")] = ("gate", path)
            elif master.kind == "flop":
                self.flops.append(Flop(master, path, single))
                for pin in master.outputs:
                    if single.get(pin) is not None:
                        self.driver[single[pin]] = ("flop", path)
            else:
                inputs = [single.get(pin) for pin in master.inputs]
                outputs = [(single.get(pin), function) for pin, function in master.functions]
                cell = (path, master, inputs, outputs)
                combinational.append(cell)
                for net, _ in outputs:
                    if net is not None:
                        self.driver[net] = ("comb", cell)
        self.order = self.sort(combinational)

    def sort(self, cells):
        order = []
        state = {}
        for start in cells:
            if id(start) in state:
                continue
            stack = [(start, 0)]
            while stack:
                cell, position = stack.pop()
                key = id(cell)
                if position == 0:
                    if state.get(key) == 2:
                        continue
                    state[key] = 1
                inputs = cell[2]
                while position < len(inputs):
                    net = inputs[position]
                    position += 1
                    driver = self.driver.get(net)
                    if driver and driver[0] == "comb":
                        other = driver[1]
                        mark = state.get(id(other))
                        if mark == 1:
                            fail(f"combinational loop through {name_of(cell[0])} and {name_of(other[0])}")
                        if mark is None:
                            stack.append((cell, position))
                            stack.append((other, 0))
                            break
                else:
                    state[key] = 2
                    order.append(cell)
        return order

    def evaluate(self):
        values = self.values
        for index in range(len(values)):
            values[index] = UNKNOWN
        for net, value in self.fixed.items():
            values[net] = value
        for flop in self.flops:
            flop.drive(values)
        for memory in self.memories:
            memory.drive(values)
        for _, _, inputs, outputs in self.order:
            arguments = [values[net] if net is not None else UNKNOWN for net in inputs]
            for net, function in outputs:
                if net is not None and net not in self.fixed:
                    values[net] = function(*arguments)

    # the clock source of a net through buffers, inverters and clock gates
    def trace_clock(self, net):
        gates = []
        inverted = 0
        seen = set()
        while True:
            if net in seen:
                fail(f"clock loop at {self.design.label[net]}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return self.design.label[net], gates, inverted
            if driver[0] == "gate":
                path, clock, enable = self.gates[net]
                gates.append((path, enable))
                net = clock
                continue
            if driver[0] == "flop":
                return name_of(driver[1]), gates, inverted
            path, master, inputs, outputs = driver[1]
            used = [value for value in inputs if value is not None]
            if len(inputs) != 1 or len(used) != 1 or len(outputs) != 1:
                return name_of(path), gates, inverted
            function = outputs[0][1].plain
            low, high = function(0), function(1)
            if low == high:
                return name_of(path), gates, inverted
            inverted ^= low
            net = used[0]

    def enabled(self, gates):
        level = 1
        for _, enable in gates:
            value = self.values[enable] if enable is not None else UNKNOWN
            if value == 0:
                return 0
            if value == UNKNOWN:
                level = UNKNOWN
        return level


class Flop:
    def __init__(self, master, path, pins):
        self.master = master
        self.path = path
        self.pins = pins
        self.state = UNKNOWN
        self.data = [pin for pin in master.inputs if pin != master.clock]

    def drive(self, values):
        state, inverse = self.state, (UNKNOWN if self.state == UNKNOWN else 1 - self.state)
        for pin, function in self.master.output_functions.items():
            net = self.pins.get(pin)
            if net is not None:
                values[net] = function(state, inverse)

    def next_state(self, values):
        # functional next state: every scan enable is low in capture
        arguments = []
        for pin in self.data:
            if pin == "SE":
                arguments.append(0)
            else:
                net = self.pins.get(pin)
                arguments.append(values[net] if net is not None else UNKNOWN)
        return self.master.next_state(*arguments)


class Memory:
    def __init__(self, master, path, pins):
        self.master = master
        self.path = path
        self.pins = pins
        self.shape = MEMORIES[master]
        self.words = [None] * self.shape["words"]
        self.output = [UNKNOWN] * self.shape["width"]
        self.output_pin = "rd_out" if self.shape["kind"] == "ram" else "rdata_out"
        self.reads = []
        self.writes = 0

    def bus(self, values, pin):
        # LSB first
        return [values[net] for net in reversed(self.pins.get(pin, []))]

    def drive(self, values):
        for net, value in zip(reversed(self.pins[self.output_pin]), self.output):
            values[net] = value

    def word(self, address):
        if UNKNOWN in address:
            return [UNKNOWN] * self.shape["width"]
        value = self.words[sum(bit << index for index, bit in enumerate(address))]
        if value is None:
            return [UNKNOWN] * self.shape["width"]
        return list(value)

    def step(self, values, edge_read, edge_write):
        # read before write, as the models do
        width = self.shape["width"]
        if self.shape["kind"] == "ram":
            read_enable = values[self.pins["ce_in"][0]]
            write_enable = both(read_enable, values[self.pins["we_in"][0]])
            address = self.bus(values, "addr_in")
            write_address = address
            data = self.bus(values, "wd_in")
            mask = [1] * width
        else:
            read_enable = values[self.pins["ren_in"][0]]
            address = self.bus(values, "raddr_in")
            write_enable = values[self.pins["wen_in"][0]]
            write_address = self.bus(values, "waddr_in")
            data = self.bus(values, "wdata_in")
            mask = self.bus(values, "wmask_in")
        output = self.output
        if edge_read == 1 and read_enable == 1:
            output = self.word(address)
            self.reads.append(sum(bit << index for index, bit in enumerate(address)) if UNKNOWN not in address else None)
        elif edge_read != 0 and read_enable != 0:
            fresh = self.word(address)
            output = [old if old == new else UNKNOWN for old, new in zip(output, fresh)]
        updates = []
        if edge_write != 0 and write_enable != 0:
            if UNKNOWN in write_address:
                updates = [(index, None) for index in range(len(self.words))]
            else:
                index = sum(bit << position for position, bit in enumerate(write_address))
                old = self.word(write_address)
                new = []
                for before, bit, keep in zip(old, data, mask):
                    value = bit if keep == 1 else (before if keep == 0 else (bit if bit == before else UNKNOWN))
                    if edge_write != 1 or write_enable != 1:
                        value = value if value == before else UNKNOWN
                    new.append(value)
                updates = [(index, new)]
            self.writes += 1
        return output, updates

    def load(self, words_file, output_file):
        with open(words_file) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith(("//", "@"))]
        if len(lines) != self.shape["words"]:
            fail(f"{words_file}: {len(lines)} words, {self.shape['words']} expected")
        for index, line in enumerate(lines):
            self.words[index] = hex_bits(line, self.shape["width"])
        with open(output_file) as handle:
            self.output = hex_bits(handle.read().split()[0], self.shape["width"])


def both(first, second):
    if first == 0 or second == 0:
        return 0
    if first == 1 and second == 1:
        return 1
    return UNKNOWN


def hex_bits(text, width):
    text = text.lower()
    if re.search(r"[xz]", text):
        bits = []
        for digit in reversed(text):
            nibble = [UNKNOWN] * 4 if digit in "xz" else [(int(digit, 16) >> index) & 1 for index in range(4)]
            bits += nibble
        return (bits + [UNKNOWN] * width)[:width]
    number = int(text, 16)
    return [(number >> index) & 1 for index in range(width)]


# chains, flop by flop
def walk(tracer, module_name, port, prefix):
    module = tracer.modules[module_name]
    net = port
    inverted = 0
    flops = []
    while True:
        stops = tracer.next_stop(module, net)
        if len(stops) != 1:
            fail(f"{module_name} chain from {port} {'forks' if stops else 'ends'} after {len(flops)} flops")
        kind, target, polarity = stops[0]
        inverted ^= polarity
        if kind == "port":
            return flops, target, inverted
        if kind == "flop":
            master, name, connections = target
            flops.append((prefix + name, inverted))
            output = next(iter(tracer.cells[master].scan))
            inverted ^= tracer.cells[master].scan[output]
            if not connections.get(output):
                fail(f"chain ends at the open output of {name_of(name)}")
            net = connections[output][0]
            continue
        master, name, inner_port = target
        inner, out_port, inner_inverted = walk(tracer, master, inner_port, prefix + name + "/")
        flops += [(path, inverted ^ polarity_in) for path, polarity_in in inner]
        inverted ^= inner_inverted
        base, _, bit = out_port.partition("[")
        nets = tracer.instances[module_name][name][1].get(base, [])
        index = 0
        if bit:
            high, low = tracer.modules[master].ranges[base]
            number = int(bit[:-1])
            index = high - number if high >= low else number - high
        if index >= len(nets):
            fail(f"chain leaves {name_of(name)} at unconnected {out_port}")
        net = nets[index]


def read_design(options):
    modules = {}
    for path in options.netlists:
        modules.update(chains.read_netlist(path))
    if options.top not in modules:
        fail(f"no module {options.top} in {' '.join(options.netlists)}")
    used = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    libraries = sorted({path for pattern in options.liberty for path in glob.glob(pattern)})
    if not libraries:
        fail(f"no Liberty file matches {options.liberty}")
    bodies = cell_models.find_cells(libraries, used)
    missing = sorted(used - set(bodies))
    if missing:
        fail(f"not in Liberty: {' '.join(missing)}")
    tracer = chains.Tracer(modules, {name: chains.Cell(name, body) for name, body in bodies.items()},
                           {name: {"test_mode": 1} for name in modules})
    masters = {name: Master(name, body) for name, body in bodies.items() if name not in MEMORIES}
    return modules, tracer, masters


def chain_list(modules, tracer, top_name, tile):
    top = modules[top_name]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        fail(f"{top_name} has no scan_in and scan_out buses")
    inputs = chains.bits("scan_in", top.ranges)[::-1]
    outputs = chains.bits("scan_out", top.ranges)[::-1]
    tile_chains = len(chains.bits("scan_in", modules[tile].ranges)) if tile in modules and tile != top_name else 0
    tiles = sum(1 for master, _, _ in top.instances if master == tile)
    result = []
    for index, port in enumerate(inputs):
        flops, out_port, inverted = walk(tracer, top_name, port, "")
        if out_port != outputs[index]:
            fail(f"chain {index} reaches {out_port} instead of {outputs[index]}")
        if not flops:
            fail(f"chain {index} holds no flop")
        phase = (index // tile_chains) % 4 if index < tiles * tile_chains else 0
        result.append({"flops": flops, "inverted": inverted, "phase": phase})
    if not result:
        fail("no chains found")
    return result


def state_polarity(master):
    # state after a shift edge with SI at 0
    arguments = [1 if pin == "SE" else 0 for pin in master.inputs if pin != master.clock]
    return master.next_state.plain(*arguments)


def prepare(options):
    modules, tracer, masters = read_design(options)
    top = modules[options.top]
    chain_rows = chain_list(modules, tracer, options.top, options.tile)
    edges = max(len(row["flops"]) for row in chain_rows)
    os.makedirs(options.output, exist_ok=True)

    with open(os.path.join(options.output, "load.mem"), "w") as handle:
        for index in range(len(chain_rows)):
            handle.write("".join(str(bit) for bit in reversed(load_bits(index, edges))) + "\n")

    memories = [(master, path) for master, path, _ in top.instances if master in MEMORIES]
    lines = [f"// generated by tb/scan/capture.py from {' '.join(options.netlists)}",
             f"localparam int CHAINS = {len(chain_rows)};",
             f"localparam int EDGES = {edges};",
             f"localparam int CHAIN_PHASE [CHAINS] = '{{{', '.join(str(row['phase']) for row in chain_rows)}}};"]
    for port, value in held_inputs(top).items():
        if port in CONTROLS:
            continue
        width = len(chains.bits(port, top.ranges))
        lines.append(f"localparam logic [{width - 1}:0] HOLD_{port.upper()} = {width}'h{value:x};")
    # clock nets whose capture pulses the top's bench counts
    outputs = {name_of(name): connections.get("Y", [None])[0] for master, name, connections in top.instances}
    clocks = []
    if "u_test_control.g_core_mux[0].u_mux.u_output" in outputs:
        clocks.append(("top_clk", outputs["u_test_control.g_core_mux[0].u_mux.u_output"]))
        clocks += [(name_of(name), f"{name}.clk") for master, name, _ in top.instances if master == options.tile]
        clocks.append(("fabric_clk", outputs.get("u_test_control.u_fabric_mux.u_output")))
        if None in (net for _, net in clocks) or len(clocks) < 3:
            fail("no clock mux outputs of the test control")
        lines.append(f"localparam int CLOCKS = {len(clocks)};")
        lines.append(f"localparam string CLOCK_NAME [CLOCKS] = '{{{', '.join(chr(34) + name + chr(34) for name, _ in clocks)}}};")
        lines.append("wire [CLOCKS-1:0] capture_clock;")
        for index, (_, net) in enumerate(clocks):
            lines.append(f"assign capture_clock[{index}] = dut.{net} ;")
    lines.append("task automatic dump_memories(string folder);")
    lines.append("  int handle;")
    for index, (master, path) in enumerate(memories):
        output = "rd_out" if MEMORIES[master]["kind"] == "ram" else "rdata_out"
        lines.append(f"  $writememh({{folder, \"/memory_{index}.hex\"}}, dut.{path} .mem);")
        lines.append(f"  handle = $fopen({{folder, \"/memory_{index}_out.hex\"}}, \"w\");")
        lines.append(f"  $fdisplay(handle, \"%h\", dut.{path} .{output});")
        lines.append("  $fclose(handle);")
    lines.append("endtask")
    with open(os.path.join(options.output, "capture.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    flops = sum(len(row["flops"]) for row in chain_rows)
    print(f"capture: {len(chain_rows)} chains, {flops} flops, {edges} load edges, {len(memories)} memories")


def judge(options):
    modules, tracer, masters = read_design(options)
    top = modules[options.top]
    chain_rows = chain_list(modules, tracer, options.top, options.tile)
    edges = max(len(row["flops"]) for row in chain_rows)
    design = Design(modules, options.top, masters)
    evaluator = Evaluator(design, held_inputs(top), top)
    flops = {flop.path: flop for flop in evaluator.flops}

    # loaded state from the shifted bits and each flop's polarity
    loaded = {}
    unload_polarity = {}
    for index, row in enumerate(chain_rows):
        bits = load_bits(index, edges)
        for position, (path, inverted) in enumerate(row["flops"]):
            flop = flops.get(path)
            if flop is None or not flop.master.scan:
                fail(f"chain {index} position {position}: {name_of(path)} is no scan flop")
            into_state = inverted ^ state_polarity(flop.master)
            loaded[path] = bits[edges - 1 - position] ^ into_state
            unload_polarity[path] = row["inverted"] ^ into_state
    for flop in evaluator.flops:
        flop.state = loaded.get(flop.path, UNKNOWN)
    unchained = [flop.path for flop in evaluator.flops if flop.master.scan and flop.path not in loaded]
    if unchained:
        fail(f"{len(unchained)} scan flops outside every chain, first {name_of(unchained[0])}")

    # memories as the bench found them before the launch edge, numbered as in prepare
    numbers = {path: index for index, path in enumerate(path for master, path, _ in top.instances if master in MEMORIES)}
    for memory in evaluator.memories:
        index = numbers[memory.path]
        words = os.path.join(options.memories, f"memory_{index}.hex")
        output = os.path.join(options.memories, f"memory_{index}_out.hex")
        if not os.path.exists(words) or not os.path.exists(output):
            fail(f"no contents of {name_of(memory.path)} in {options.memories}")
        memory.load(words, output)

    # clock of every sequential element
    domains = {}
    sources = {}
    elements = [(flop, flop.pins.get(flop.master.clock)) for flop in evaluator.flops if flop.master.scan]
    for flop, net in elements:
        source, gates, inverted = evaluator.trace_clock(net)
        domain = classify(source, options.top == options.tile)
        if domain is None or inverted:
            fail(f"{name_of(flop.path)} is clocked {'inverted ' if inverted else ''}from {source}, not from a capture clock")
        domains[flop.path] = (domain, gates)
        sources[source] = sources.get(source, 0) + 1
    memory_clocks = {}
    for memory in evaluator.memories:
        pins = ("clk", "clk") if memory.shape["kind"] == "ram" else ("rclk", "wclk")
        traced = []
        for pin in pins:
            source, gates, inverted = evaluator.trace_clock(memory.pins[pin][0])
            domain = classify(source, options.top == options.tile)
            if domain is None or inverted:
                fail(f"{name_of(memory.path)} {pin} is clocked from {source}, not from a capture clock")
            traced.append((domain, gates))
        memory_clocks[memory.path] = traced

    # launch and capture on the core clocks, then the fabric's single pulse
    gated_off = 0
    for domain_edge in ("core", "core", "fabric"):
        evaluator.evaluate()
        values = evaluator.values
        updates = []
        for flop, _ in elements:
            domain, gates = domains[flop.path]
            if domain != domain_edge:
                continue
            level = evaluator.enabled(gates)
            data = flop.next_state(values)
            if level == 1:
                updates.append((flop, data))
            elif level == 0:
                gated_off += 1
            elif data != flop.state:
                updates.append((flop, UNKNOWN))
        memory_updates = []
        for memory in evaluator.memories:
            levels = [evaluator.enabled(gates) if domain == domain_edge else 0 for domain, gates in memory_clocks[memory.path]]
            memory_updates.append((memory, memory.step(values, levels[0], levels[1])))
        for flop, data in updates:
            flop.state = data
        for memory, (output, words) in memory_updates:
            memory.output = output
            for index, word in words:
                memory.words[index] = word

    # unloaded bits against the expected state
    observed = read_observed(options.observed, len(chain_rows))
    compared = 0
    changed = 0
    unknown = 0
    mismatches = []
    for index, row in enumerate(chain_rows):
        length = len(row["flops"])
        stream = observed[index]
        if len(stream) < length:
            fail(f"chain {index}: {len(stream)} bits unloaded, {length} expected")
        for position, (path, _) in enumerate(row["flops"]):
            expected_state = flops[path].state
            if expected_state == UNKNOWN:
                unknown += 1
                continue
            expected = expected_state ^ unload_polarity[path]
            seen = stream[length - 1 - position]
            compared += 1
            changed += expected_state != loaded[path]
            if seen != expected:
                mismatches.append((index, position, path, expected_state, domains[path][0]))

    total = len(loaded)
    summary = (f"{len(chain_rows)} chains, {total} flops, {compared} bits compared, {changed} changed by the capture, "
               f"{unknown} unknown, {gated_off} flop edges held by clock gates, {len(mismatches)} mismatches")
    for source, count in sorted(sources.items()):
        print(f"clock source {source}: {count} flops")
    for memory in evaluator.memories:
        nonzero = sum(1 for address in memory.reads if address is not None and any(memory.words[address] or []))
        print(f"memory {name_of(memory.path)}: {len(memory.reads)} reads ({nonzero} of a word not zero), {memory.writes} writes")
    blocks = {}
    for _, _, path, _, _ in mismatches:
        block = name_of(path).split("/")[0] if "/" in path else options.top
        blocks[block] = blocks.get(block, 0) + 1
    for block, count in sorted(blocks.items()):
        print(f"mismatches in {block}: {count}")
    for index, position, path, expected_state, domain in mismatches[:40]:
        print(f"mismatch: chain {index} position {position} {name_of(path)} ({domain}) expected state {expected_state}")
    if mismatches or compared == 0 or unknown:
        print(f"CAPTURE SIM FAIL: {summary}")
        sys.exit(1)
    print(f"CAPTURE SIM PASS: {summary}")


def classify(source, tile_alone):
    if source is None:
        return None
    if re.fullmatch(r"u_test_control\.g_core_mux\[\d\]\.u_mux\.u_output", source) or (tile_alone and source == "clk"):
        return "core"
    if re.fullmatch(r"u_test_control\.u_fabric_mux\.u_output", source):
        return "fabric"
    return None


def read_observed(path, count):
    if not os.path.exists(path):
        fail(f"no unload record {path}")
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0].isdigit():
                rows[int(fields[0])] = [int(bit) if bit in "01" else UNKNOWN for bit in fields[1]]
    if sorted(rows) != list(range(count)):
        fail(f"{path}: {len(rows)} chains recorded, {count} expected")
    return [rows[index] for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="scan capture of a netlist against its functional next state")
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", default="ufd_tile")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", help="folder for the bench's include and load bits")
    parser.add_argument("--observed", help="unloaded bits written by the bench")
    parser.add_argument("--memories", help="folder of memory contents written by the bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    if options.step == "prepare":
        prepare(options)
    else:
        judge(options)


if __name__ == "__main__":
    main()
