#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# Each simulation runs segments of vectors with ones at every cut point at a rate of
# 1/2, 1/8, 7/8, 1/64, 63/64 and 1/512, so that wide decodes and comparisons are
# exercised too. A read of one 16-bit address comes up about 40 times in the 1/8
# segment. The sparsest segments were added after
# sign-off's equivalence check differed from a patch that three segments had passed,
# on vectors with four or five ones among about 300 inputs.
SEGMENTS = ((4096, 1, "and"), (16384, 3, "and"), (16384, 3, "or"),
            (8192, 6, "and"), (8192, 6, "or"), (4096, 9, "and"))
# A net with fewer ones or zeros than this is too rare to be matched by signature and
# is rebuilt from its fan-in instead.
RARE_BITS = 48

# Matching starts on the vectors of seed 1. The patched database is then checked
# against the new netlist on each check seed. Where a seed finds a difference, the
# vectors on which it differs join the signatures (as in simulation-based sweeping, a
# counterexample separates the nets that it tells apart), that seed is spent, and the
# patch is built again. The patch stands only when every check seed that has not been
# spent passes, and at least MIN_CLEAN_SEEDS of them. Seeds 2 and 3 alone passed the
# patch of run E6 and of the first build after it; seed 4 found four registers
# different, behind a decode net that differed from its match on one vector of 36,864.
CHECK_SEEDS = tuple(range(2, 18))
MIN_CLEAN_SEEDS = 8
# at most this many differing vectors of a seed join the signatures
COUNTEREXAMPLES = 64
SCAN_PINS = ("SI", "SE")


def fail(message):
    print(f"eco netlist: {message}", file=sys.stderr)
    sys.exit(1)


# liberty

class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.state = None
        self.clock_gate = False
        self.latch = False

    @property
    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.state is not None:
            return "flop"
        if self.latch:
            return "latch"
        if self.outputs and all(function is None for function in self.outputs.values()):
            return "macro"
        if self.outputs and not self.inputs:
            return "tie"
        return "logic"


def tokenize_function(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def compile_function(text, variables):
    """Liberty boolean function to Python source over integers, with M as all ones."""
    tokens = tokenize_function(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"({parse_unary()} ^ M)"
        result = parse_primary()
        while peek() == "'":
            take()
            result = f"({result} ^ M)"
        return result

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in variables:
            variables.append(token)
        return f"v[{variables.index(token)}]"

    source = parse_or()
    if position != len(tokens):
        raise ValueError(text)
    return source


def read_liberty(paths):
    cells = {}
    header = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|type)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|next_state|clocked_on|clock_gating_integrated_cell|bit_from|bit_to|bus_type)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            group = None
            group_depth = 0
            type_name = None
            for line in handle:
                if "{" in line or "(" in line:
                    match = header.match(line)
                    if match and "{" in line:
                        kind, name = match.groups()
                        if kind == "cell":
                            cell = LibCell(name.strip()) if name.strip() not in cells else None
                            cell_depth = depth + 1
                        elif kind == "type":
                            type_name = name.strip()
                            types[type_name] = [0, 0]
                            group = ("type", type_name)
                            group_depth = depth + 1
                        elif cell is not None and depth == cell_depth:
                            group = (kind, name.strip())
                            group_depth = depth + 1
                            if kind == "ff":
                                cell.state = {"vars": [part.strip() for part in name.split(",")]}
                            elif kind == "latch":
                                cell.latch = True
                if ":" in line and group is not None and depth == group_depth:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        kind, name = group
                        if kind == "type" and key in ("bit_from", "bit_to"):
                            types[name][0 if key == "bit_from" else 1] = int(value)
                        elif kind in ("pin", "bus") and key == "direction":
                            if value.strip() == "input":
                                cell.inputs.append(name)
                            elif value.strip() == "output":
                                cell.outputs.setdefault(name, None)
                        elif kind in ("pin", "bus") and key == "function":
                            cell.outputs[name] = value.strip()
                        elif kind == "bus" and key == "bus_type":
                            cell.buses[name] = value.strip()
                        elif kind == "ff" and key == "next_state":
                            cell.state["next"] = value.strip()
                elif cell is not None and ":" in line and depth == cell_depth:
                    if line.strip().startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if cell is not None and depth < cell_depth:
                    cell.buses = {bus: types.get(kind, [0, 0]) for bus, kind in cell.buses.items()}
                    cells[cell.name] = cell
                    cell = None
    for cell in cells.values():
        cell.functions = {}
        for pin, text in cell.outputs.items():
            if text is None:
                continue
            variables = []
            source = compile_function(text, variables)
            cell.functions[pin] = (variables, eval(f"lambda v, M: {source}"))
        if cell.state is not None:
            variables = []
            source = compile_function(cell.state["next"], variables)
            cell.state["function"] = (variables, eval(f"lambda v, M: {source}"))
            # The first state variable follows D, or its inverse, with the scan
            # enable low.
            values = [1 if name == "D" else 0 for name in variables]
            follows = cell.state["function"][1](values, 1) == 1
            cell.state["follows_d"] = follows
    return cells


# netlists

class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.aliases = {}

    def add_instance(self, name, cell, pins):
        self.instances[name] = [cell, pins]

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def index(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            model = cells.get(cell)
            if model is None:
                fail(f"no Liberty cell for {cell} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in model.outputs:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))


def expand_bus_pins(cell, pin, nets, cells):
    if len(nets) == 1 and pin not in cells[cell].buses:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - position}]", net) for position, net in enumerate(nets)]


def read_verilog(path, cells):
    """Flat structural Verilog as Yosys writes it."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
    tokens = token_pattern.findall(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def constant_bits(token):
        size, value = token.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0")
        number = int(digits, base)
        size = int(size)
        return [f"<{(number >> bit) & 1}>" for bit in reversed(range(size))]

    def expression(start):
        """Bits of an expression, most significant first, and the next position."""
        token = tokens[start]
        if token == "{":
            bits = []
            start += 1
            while tokens[start] != "}":
                part, start = expression(start)
                bits.extend(part)
                if tokens[start] == ",":
                    start += 1
            return bits, start + 1
        if "'" in token:
            return constant_bits(token), start + 1
        name = name_of(token)
        start += 1
        if start < len(tokens) and tokens[start] == "[":
            high = int(tokens[start + 1])
            if tokens[start + 2] == ":":
                low = int(tokens[start + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 5
            return [f"{name}[{high}]"], start + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start
        return [name], start

    directions = {}
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            while position < len(tokens) and tokens[position] != ";" and token != "endmodule":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if span is not None:
                        widths[name] = span
                    if token != "wire":
                        directions[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = expression(position + 1)
            if tokens[position] != "=":
                fail(f"{path}: unexpected assign")
            right, position = expression(position + 1)
            position += 1
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue
        cell = token
        instance = name_of(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            fail(f"{path}: cannot read instance {instance}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = name_of(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    position += 1
                else:
                    bits, position = expression(position)
                    position += 1
                    if cell not in cells:
                        fail(f"no Liberty cell for {cell} ({instance})")
                    for bit_pin, net in expand_bus_pins(cell, pin, bits, cells):
                        pins[bit_pin] = net
            else:
                position += 1
        position += 2
        netlist.add_instance(instance, cell, pins)

    for name, direction in directions.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits = [name]
        for bit in bits:
            netlist.ports[bit] = [direction, bit]

    # assigns join nets, and constants become the nets <0> and <1>
    for name, (cell, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = netlist.canonical(pins[pin])
    for port in netlist.ports.values():
        port[1] = netlist.canonical(port[1])
    return netlist


def read_database_dump(path):
    """Instances, pins and ports as the ECO script writes them from the database."""
    netlist = Netlist()
    pins = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "inst":
                pins = {}
                netlist.add_instance(fields[1], fields[2], pins)
            elif fields[0] == "pin":
                pins[fields[1]] = fields[2]
            elif fields[0] == "port":
                netlist.ports[fields[1]] = [fields[2].lower(), fields[3]]
    return netlist


def plain(name):
    return name.replace("\\", "")


# simulation

class Simulation:
    def __init__(self, netlist, cells, seed, fixed, fair=(), columns=()):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.fixed = fixed
        self.fair = fair
        self.seeds = tuple(seed) if isinstance(seed, (tuple, list)) else (seed,)
        # further vectors: (seed, bit positions) taken from that seed's vectors
        self.columns = tuple(columns)
        self.width = sum(size for size, _, _ in SEGMENTS) * len(self.seeds) + \
            sum(len(bits) for _, bits in self.columns)
        self.mask = (1 << self.width) - 1
        self.values = {}
        self.state = {}
        self.run()

    @staticmethod
    def seed_value(seed, key, fair):
        generator = random.Random(f"{seed}:{key}")
        value = 0
        shift = 0
        for size, draws, combine in SEGMENTS:
            bits = generator.getrandbits(size)
            for _ in range(1 if fair else draws - 1):
                other = generator.getrandbits(size)
                if not fair:
                    bits = bits & other if combine == "and" else bits | other
            value |= bits << shift
            shift += size
        return value

    def random_value(self, key, fair=False):
        value = 0
        shift = 0
        size = sum(size for size, _, _ in SEGMENTS)
        for seed in self.seeds:
            value |= self.seed_value(seed, key, fair) << shift
            shift += size
        for seed, bits in self.columns:
            full = self.seed_value(seed, key, fair)
            for bit in bits:
                value |= ((full >> bit) & 1) << shift
                shift += 1
        return value

    def run(self):
        netlist = self.netlist
        cells = self.cells
        mask = self.mask
        values = self.values
        values["<0>"] = 0
        values["<1>"] = mask
        for port, (direction, net) in netlist.ports.items():
            if direction == "input":
                if port in self.fixed:
                    values[net] = mask if self.fixed[port] else 0
                else:
                    values[net] = self.random_value(f"port:{port}")
        for name, (cell, pins) in netlist.instances.items():
            model = cells[cell]
            kind = model.kind
            if kind == "flop":
                state = self.random_value(f"register:{plain(name)}", plain(name) in self.fair)
                self.state[name] = state
                first = state if model.state["follows_d"] else state ^ mask
                variables = {model.state["vars"][0]: first, model.state["vars"][1]: first ^ mask}
                for pin, (names, function) in model.functions.items():
                    if pins.get(pin) is not None:
                        values[pins[pin]] = function([variables[item] for item in names], mask)
            elif kind in ("macro", "latch"):
                for pin, net in pins.items():
                    if pin.split("[")[0] in model.outputs and net is not None:
                        values[net] = self.random_value(f"{kind}:{plain(name)}/{pin}")
            elif kind == "tie":
                for pin, (names, function) in model.functions.items():
                    if pins.get(pin) is not None:
                        values[pins[pin]] = function([], mask)

        # an undriven input reads as zero
        self.undriven = []
        for name, (cell, pins) in netlist.instances.items():
            for pin in cells[cell].inputs:
                net = pins.get(pin)
                if net is not None and net not in values and net not in netlist.driver:
                    values[net] = 0
                    self.undriven.append(net)
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for name, (cell, pins) in netlist.instances.items():
            model = cells[cell]
            if model.kind not in ("logic", "gate"):
                continue
            inputs = [pins.get(pin) for pin in model.inputs]
            missing = sum(1 for net in inputs if net is not None and net not in values)
            pending[name] = missing
            if missing == 0:
                ready.append(name)
            else:
                for net in set(inputs):
                    if net is not None and net not in values:
                        waiting[net].append(name)
        while ready:
            name = ready.pop()
            cell, pins = netlist.instances[name]
            model = cells[cell]
            inputs = {pin: values.get(pins.get(pin), 0) for pin in model.inputs}
            if model.kind == "gate":
                outputs = {pin: inputs.get("CLK", 0) for pin in model.outputs}
            else:
                outputs = {pin: function([inputs[item] for item in names], mask)
                           for pin, (names, function) in model.functions.items()}
            for pin, value in outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = value
                for load in waiting.pop(net, []):
                    load_cell, load_pins = netlist.instances[load]
                    pending[load] -= sum(1 for item in cells[load_cell].inputs if load_pins.get(item) == net)
                    if pending[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            fail(f"combinational loop through {stuck[:5]}")

    def clock_enable(self, net, memo):
        """AND of the clock gates' enables on the clock path, and the clock's root."""
        if net in memo:
            return memo[net]
        driver = self.netlist.driver.get(net)
        result = (self.mask, net)
        if driver is not None and driver[0] not in ("<port>", "<const>"):
            cell, pins = self.netlist.instances[driver[0]]
            model = self.cells[cell]
            if model.kind == "gate":
                enable = self.values.get(pins.get("ENA"), 0) | self.values.get(pins.get("SE"), 0)
                upstream, root = self.clock_enable(pins.get("CLK"), memo)
                result = (enable & upstream, root)
            elif model.kind == "logic" and len(model.inputs) == 1:
                result = self.clock_enable(pins.get(model.inputs[0]), memo)
        memo[net] = result
        return result

    def next_states(self):
        """Value that each register holds after one clock, by register name."""
        result = {}
        memo = {}
        mask = self.mask
        for name, (cell, pins) in self.netlist.instances.items():
            model = self.cells[cell]
            if model.kind != "flop":
                continue
            names, function = model.state["function"]
            captured = function([self.values.get(pins.get(item), 0) for item in names], mask)
            if not model.state["follows_d"]:
                captured ^= mask
            enable, _ = self.clock_enable(pins.get("CLK"), memo)
            state = self.state[name]
            result[plain(name)] = (enable & captured) | (~enable & state & mask)
        return result


# supports

SUPPORT_BITS = 8192


def leaf_mask(name):
    generator = random.Random(f"leaf:{name}")
    return (1 << generator.randrange(SUPPORT_BITS)) | (1 << generator.randrange(SUPPORT_BITS))


def support_masks(netlist, cells):
    """For each net, the union of its leaves (registers, ports, macro and latch
    outputs) as a bit mask, two bits a leaf."""
    masks = {}
    for net in list(netlist.driver):
        if net in masks:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in masks:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "<const>":
                masks[current] = 0
                stack.pop()
                continue
            if driver[0] == "<port>":
                masks[current] = leaf_mask(f"port:{plain(driver[1])}")
                stack.pop()
                continue
            cell, pins = netlist.instances[driver[0]]
            model = cells[cell]
            if model.kind in ("flop", "latch"):
                masks[current] = leaf_mask(f"register:{plain(driver[0])}")
                stack.pop()
                continue
            if model.kind in ("macro", "tie"):
                masks[current] = leaf_mask(f"{model.kind}:{plain(driver[0])}/{driver[1]}") if model.kind == "macro" else 0
                stack.pop()
                continue
            inputs = [pins[pin] for pin in model.inputs if pins.get(pin) is not None]
            pending = [item for item in inputs if item not in masks]
            if pending:
                stack.extend(pending)
                continue
            mask = 0
            for item in inputs:
                mask |= masks[item]
            masks[current] = mask
            stack.pop()
    return masks


# the patch

def is_buffer(model):
    return model.kind == "logic" and len(model.inputs) == 1 and len(model.functions) == 1 and \
        next(iter(model.functions.values()))[1]([5], 7) == 5


def is_inverter(model):
    return model.kind == "logic" and len(model.inputs) == 1 and len(model.functions) == 1 and \
        next(iter(model.functions.values()))[1]([5], 7) == 2


class Patch:
    def __init__(self, database, synthesis, cells, args):
        self.database = database
        self.synthesis = synthesis
        self.cells = cells
        self.args = args
        self.added = {}
        self.new_nets = []
        self.moves = []
        self.clock_pins = []
        self.removed = []
        self.memo = {}
        self.counter = 0
        self.scan_enable = None
        self.tainted = set()
        self.new_net_set = set()
        self.report = []
        self.cut_report = []

    def new_name(self, prefix):
        self.counter += 1
        return f"eco_{prefix}_{self.counter}"

    def new_net(self):
        name = self.new_name("net")
        self.new_nets.append(name)
        self.new_net_set.add(name)
        return name

    def add_instance(self, name, cell, pins):
        if name in self.database.instances or name in self.added:
            fail(f"instance {name} exists already")
        self.added[name] = [cell, pins]

    def match_index(self, netlist, simulation):
        """Nets by signature, with the root of each buffer tree first."""
        mask = simulation.mask
        depth = {}

        def buffer_depth(net):
            if net in depth:
                return depth[net]
            depth[net] = 0
            driver = netlist.driver.get(net)
            if driver is not None and driver[0] not in ("<port>", "<const>"):
                cell, pins = netlist.instances[driver[0]]
                model = self.cells[cell]
                if is_buffer(model):
                    source = pins.get(model.inputs[0])
                    if source is not None and simulation.values.get(source) == simulation.values.get(net):
                        depth[net] = buffer_depth(source) + 1
            return depth[net]

        port_nets = {net for _, net in netlist.ports.values()}
        index = {}
        for net, value in simulation.values.items():
            if net in ("<0>", "<1>") or net not in netlist.driver:
                continue
            ones = bin(value).count("1")
            rare = RARE_BITS * len(simulation.seeds)
            if ones < rare or simulation.width - ones < rare:
                continue
            driver = netlist.driver[net]
            if driver[0] not in ("<port>", "<const>"):
                model = self.cells[netlist.instances[driver[0]][0]]
                if model.kind == "gate":
                    continue
            rank = (net in port_nets, buffer_depth(net), net)
            if value not in index or rank < index[value][0]:
                index[value] = (rank, net)
        self.index = {value: net for value, (_, net) in index.items()}
        self.index_support = support_masks(netlist, self.cells)
        self.mask = mask

    def tie(self, value, load):
        """A tie cell for one load, as repair_tie_fanout leaves them."""
        cell, pin = self.args.tie_high if value else self.args.tie_low
        name = self.new_name("tie")
        net = self.new_net()
        self.add_instance(name, cell, {pin: net})
        return net

    def realize(self, net, load=None):
        """Database net equal to a net of the synthesized netlist, built where needed."""
        synthesis = self.synthesis
        if net in ("<0>", "<1>"):
            return self.tie(net == "<1>", load)
        if net in self.memo:
            return self.memo[net]
        value = self.new_values[net]
        driver = synthesis.driver.get(net)
        if driver is not None and driver[0] not in ("<port>", "<const>"):
            model = self.cells[synthesis.instances[driver[0]][0]]
            if model.kind == "tie":
                return self.tie(value != 0, load)
        if value in self.index and self.may_match(net, self.index[value]):
            self.memo[net] = self.index[value]
            return self.memo[net]
        inverse = value ^ self.mask
        if inverse in self.index and self.may_match(net, self.index[inverse]):
            output = self.new_net()
            self.memo[net] = output
            self.add_instance(self.new_name("cell"), self.args.inverter[0],
                              {self.args.inverter[1]: self.index[inverse], self.args.inverter[2]: output})
            return output
        if driver is not None and driver[0] == "<port>":
            self.memo[net] = self.database_port_net(driver[1])
            return self.memo[net]
        if driver is None or driver[0] == "<const>":
            fail(f"{net} matches no database net and has no driving cell")
        instance, _ = driver
        cell, pins = synthesis.instances[instance]
        model = self.cells[cell]
        if model.kind == "flop":
            self.add_flop(instance)
            return self.memo[net]
        # A buffer of synthesis is left out: its load takes the buffer's input, and
        # the repair buffers what the layout needs.
        if is_buffer(model) and pins.get(model.inputs[0]) is not None:
            self.memo[net] = self.realize(pins[model.inputs[0]], load)
            return self.memo[net]
        if model.kind != "logic":
            fail(f"{net} is driven by {cell} {instance}, which has no match in the database")
        name = self.new_name("cell")
        connections = {}
        for pin, pin_net in pins.items():
            if pin in model.outputs:
                output = self.new_net()
                self.memo[pin_net] = output
                connections[pin] = output
        self.add_instance(name, cell, connections)
        for pin in model.inputs:
            if pins.get(pin) is not None:
                connections[pin] = self.realize(pins[pin], (name, pin))
        self.added[name][1] = connections
        return self.memo[net]

    def may_match(self, net, database_net):
        """A net that new registers reach is matched only to a new net, since a rare
        difference, such as a read of a new register, may be missed by the vectors.
        A match must also have the same registers, ports and macro outputs in its
        fan-in: the patch of run E7 matched a net of the early-row compare to one that
        reads the register address too, equal on every vector and different in
        sign-off's equivalence check."""
        if net in self.tainted and database_net not in self.new_net_set:
            return False
        return self.new_support.get(net, 0) == self.index_support.get(database_net, -1)

    def taint(self, feedback_nets):
        """Nets of the new netlist in the combinational fan-out of the new registers.
        Registers that feed the new feedback are left out, since the cut carries their
        effect and synthesis merged parts of the gain stage into its loads."""
        synthesis = self.synthesis
        feeding = set()
        queue = list(feedback_nets)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = synthesis.driver.get(net)
            if driver is None or driver[0] in ("<port>", "<const>"):
                continue
            cell, pins = synthesis.instances[driver[0]]
            model = self.cells[cell]
            if model.kind == "flop":
                feeding.add(driver[0])
            elif model.kind == "logic":
                queue.extend(pins[pin] for pin in model.inputs if pins.get(pin) is not None)
        queue = []
        for name, (cell, pins) in synthesis.instances.items():
            model = self.cells[cell]
            if model.kind == "flop" and plain(name) not in self.database_flops and name not in feeding:
                queue.extend(net for pin, net in pins.items() if pin in model.outputs and net is not None)
        tainted = set()
        while queue:
            net = queue.pop()
            if net in tainted:
                continue
            tainted.add(net)
            for instance, pin in synthesis.loads.get(net, []):
                if instance == "<port>":
                    continue
                cell, pins = synthesis.instances[instance]
                model = self.cells[cell]
                if model.kind == "logic":
                    queue.extend(output for output_pin, output in pins.items()
                                 if output_pin in model.outputs and output is not None)
        self.tainted = tainted

    def reaches_other_register(self, instance, sources):
        """Whether a load of the read mux output feeds anything but the hold path of
        the read mux's own registers."""
        database = self.database
        queue = [instance]
        seen = set()
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            cell, pins = database.instances[name]
            model = self.cells[cell]
            if model.kind != "logic":
                if name not in sources:
                    return True
                continue
            for pin, net in pins.items():
                if pin in model.outputs and net is not None:
                    for load, _ in database.loads.get(net, []):
                        if load == "<port>":
                            return True
                        queue.append(load)
        return False

    def feedback_net(self, feedback, same):
        """Database net of the new feedback in one polarity, through an inverter if
        synthesis left only the other."""
        if same in feedback:
            return self.realize(feedback[same])
        if ("inverted", same) not in feedback:
            output = self.new_net()
            self.add_instance(self.new_name("cell"), self.args.inverter[0],
                              {self.args.inverter[1]: self.realize(feedback[not same]), self.args.inverter[2]: output})
            feedback[("inverted", same)] = output
        return feedback[("inverted", same)]

    def add_flop(self, instance):
        """A new register, as a scan flop of the same drive that the scan stage would give it."""
        cell, pins = self.synthesis.instances[instance]
        model = self.cells[cell]
        if model.kind != "flop":
            fail(f"{instance} is not a flop")
        target = cell
        match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            target = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if target not in self.cells:
                fail(f"no scan flop for {cell}")
        connections = {}
        for pin, net in pins.items():
            if pin in model.outputs and net is not None:
                output = self.new_net()
                self.memo[net] = output
                connections[pin] = output
        name = instance
        self.add_instance(name, target, connections)
        if target != cell:
            connections["SE"] = self.scan_enable
            connections["SI"] = connections["QN"]
        connections["D"] = self.realize(pins["D"], (name, "D"))
        self.connect_clock(name, "CLK", pins["CLK"])

    def connect_clock(self, instance, pin, net):
        """Clock pin of a new cell, on the database's own tree where one serves."""
        synthesis = self.synthesis
        driver = synthesis.driver.get(net)
        if driver is not None and driver[0] == "<port>":
            root = self.database_port_net(driver[1])
            leaves = self.clock_leaves(root)
            self.clock_pins.append((instance, pin, leaves))
            self.added[instance][1][pin] = leaves[0]
            return
        if driver is None or driver[0] == "<const>":
            fail(f"clock of {instance} has no driver")
        cell, pins = synthesis.instances[driver[0]]
        model = self.cells[cell]
        if is_buffer(model):
            return self.connect_clock(instance, pin, pins[model.inputs[0]])
        if model.kind != "gate":
            fail(f"clock of {instance} comes from {cell} {driver[0]}")
        if net in self.memo:
            self.added[instance][1][pin] = self.memo[net]
            return
        enable = self.new_values[pins["ENA"]]
        root = self.clock_root(pins["CLK"])
        for name, (database_cell, database_pins) in self.database.instances.items():
            if self.cells[database_cell].kind != "gate":
                continue
            if self.old_values.get(database_pins.get("ENA")) == enable and \
                    self.new_support.get(pins["ENA"], 0) == self.old_support.get(database_pins.get("ENA"), -1) and \
                    self.old_clock_root(database_pins.get("CLK")) == root:
                self.memo[net] = database_pins["GCLK"]
                leaves = self.clock_leaves(database_pins["GCLK"])
                self.clock_pins.append((instance, pin, leaves))
                self.added[instance][1][pin] = leaves[0]
                return
        gate = self.new_name("clock_gate")
        output = self.new_net()
        self.memo[net] = output
        self.add_instance(gate, cell, {"GCLK": output})
        self.added[gate][1]["ENA"] = self.realize(pins["ENA"], (gate, "ENA"))
        # SE joins the scan enable, as in the floorplan stage
        self.added[gate][1]["SE"] = self.scan_enable
        self.connect_clock(gate, "CLK", pins["CLK"])
        self.added[instance][1][pin] = output

    def clock_root(self, net):
        driver = self.synthesis.driver.get(net)
        while driver is not None and driver[0] != "<port>":
            cell, pins = self.synthesis.instances[driver[0]]
            model = self.cells[cell]
            if not (is_buffer(model) or model.kind == "gate"):
                return None
            net = pins[model.inputs[0]] if model.kind != "gate" else pins["CLK"]
            driver = self.synthesis.driver.get(net)
        return driver[1] if driver else None

    def old_clock_root(self, net):
        driver = self.database.driver.get(net)
        while driver is not None and driver[0] != "<port>":
            cell, pins = self.database.instances[driver[0]]
            model = self.cells[cell]
            if not (is_buffer(model) or is_inverter(model) or model.kind == "gate"):
                return None
            net = pins[model.inputs[0]] if model.kind != "gate" else pins["CLK"]
            driver = self.database.driver.get(net)
        return driver[1] if driver else None

    def database_port_net(self, port):
        for name, (direction, net) in self.database.ports.items():
            if plain(name) == port:
                return net
        fail(f"no port {port} in the database")

    def clock_leaves(self, root):
        """Nets of the clock tree below root that clock flops directly, in phase."""
        leaves = []
        queue = [(root, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            clocks_flops = False
            for instance, pin in self.database.loads.get(net, []):
                if instance == "<port>":
                    continue
                model = self.cells[self.database.instances[instance][0]]
                if model.kind == "flop" and pin == "CLK":
                    clocks_flops = True
                elif is_buffer(model) or is_inverter(model):
                    output = self.database.instances[instance][1].get(next(iter(model.functions)))
                    if output is not None:
                        queue.append((output, inverted ^ is_inverter(model)))
            if clocks_flops and not inverted:
                leaves.append(net)
        if not leaves:
            fail(f"no clock leaf below {root}")
        return sorted(leaves)

    def patched_netlist(self):
        patched = Netlist()
        patched.ports = {name: list(port) for name, port in self.database.ports.items()}
        for name, (cell, pins) in self.database.instances.items():
            patched.instances[name] = [cell, dict(pins)]
        for name, (cell, pins) in self.added.items():
            patched.instances[name] = [cell, dict(pins)]
        for instance, pin, net in self.moves:
            patched.instances[instance][1][pin] = net
        patched.index(self.cells)
        return patched

    def build(self, old, new, fixed):
        database = self.database
        synthesis = self.synthesis
        self.new_values = new.values
        self.new_support = support_masks(synthesis, self.cells)
        self.old_support = support_masks(database, self.cells)
        self.old_values = old.values
        self.match_index(database, old)
        self.scan_enable = self.database_port_net(self.args.scan_enable)
        self.escape = any("\\[" in name for name in database.instances)
        self.database_flops = {plain(name): name for name, (cell, _) in database.instances.items()
                               if self.cells[cell].kind == "flop"}

        # The read mux output keeps its cells, in whichever polarity synthesis left
        # it. Every other load of those nets moves to the new feedback net of the same
        # polarity.
        database_by_value = defaultdict(list)
        for net, value in old.values.items():
            if net in database.driver:
                database_by_value[value].append(net)
        synthesis_by_value = {}
        for net, value in new.values.items():
            if net in synthesis.driver and synthesis.driver[net][0] not in ("<port>", "<const>"):
                synthesis_by_value.setdefault(value, net)
        feedback_nets = []
        for cut in self.args.cut:
            for bit in range(self.args.cut_width):
                target = synthesis.canonical(f"{cut.split('=')[1]}[{bit}]")
                if target not in new.values:
                    fail(f"{target} is not in the new netlist")
                feedback_nets.append(target)
        self.taint(feedback_nets)

        for cut in self.args.cut:
            source_spec, target_name = cut.split("=")
            source_name, offset = source_spec.split(":")
            for bit in range(self.args.cut_width):
                source = synthesis.canonical(f"{source_name}[{int(offset) + bit}]")
                target = synthesis.canonical(f"{target_name}[{bit}]")
                if source not in new.values or target not in new.values:
                    fail(f"{source} or {target} is not in the new netlist")
                source_value = new.values[source]
                tree = {net: True for net in database_by_value.get(source_value, [])}
                tree.update({net: False for net in database_by_value.get(source_value ^ self.mask, [])})
                if not tree:
                    fail(f"no database net equals {source} or its inverse")
                feedback = {}
                for same in (True, False):
                    want = new.values[target] if same else new.values[target] ^ self.mask
                    if want in synthesis_by_value:
                        feedback[same] = synthesis_by_value[want]
                consumers = 0
                sources = {database.driver[net][0] for net in tree}
                for net, same in sorted(tree.items()):
                    for instance, pin in database.loads.get(net, []):
                        if instance == "<port>":
                            fail(f"{source} reaches a port")
                        cell, pins = database.instances[instance]
                        model = self.cells[cell]
                        # The scan path stays as stitched. Moving the next flop's scan
                        # input emptied its hold buffer, which was removed, and left
                        # eight scan inputs undriven in run E9.
                        if model.kind == "flop" and pin in SCAN_PINS:
                            continue
                        outputs = [pins.get(output) for output in model.outputs]
                        if outputs and all(output in tree for output in outputs):
                            continue
                        if not self.reaches_other_register(instance, sources):
                            continue
                        self.moves.append((instance, pin, self.feedback_net(feedback, same)))
                        consumers += 1
                self.cut_report.append(f"{source}: {len(tree)} database nets, {consumers} loads moved to {target}")

        # registers whose next state still differs get the new fan-in of D
        patched = self.patched_netlist()
        middle = Simulation(patched, self.cells, self.seeds, fixed, self.fair, self.columns)
        self.match_index(patched, middle)
        middle_next = middle.next_states()
        new_next = new.next_states()
        database_flops = self.database_flops
        synthesis_flops = {name for name, (cell, _) in synthesis.instances.items()
                           if self.cells[cell].kind == "flop"}
        missing = sorted(set(database_flops) - synthesis_flops)
        if missing:
            fail(f"{len(missing)} registers of the database are not in the new netlist, {missing[:5]}")
        changed = sorted(name for name in synthesis_flops
                         if name in database_flops and (middle_next[name] != new_next[name]
                                                        or synthesis.instances[name][1]["D"] in self.tainted))
        added_flops = sorted(synthesis_flops - set(database_flops))
        for name in added_flops:
            if name not in self.added:
                self.add_flop(name)
        for name in changed:
            instance = database_flops[name]
            net = self.realize(synthesis.instances[name][1]["D"])
            if net != database.instances[instance][1].get("D"):
                self.moves.append((instance, "D", net))
        self.report += [f"registers added {len(added_flops)}", f"registers with a new D {len(changed)}"]
        self.changed = changed

        # cells left without a load
        patched = self.patched_netlist()
        removed = []
        queue = sorted({database.driver[database.instances[instance][1][pin]][0]
                        for instance, pin, _ in self.moves
                        if instance in database.instances and database.instances[instance][1].get(pin) in database.driver})
        while queue:
            instance = queue.pop()
            if instance in ("<port>", "<const>") or instance not in patched.instances or instance in self.added:
                continue
            cell, pins = patched.instances[instance]
            model = self.cells[cell]
            if model.kind in ("flop", "macro", "latch"):
                continue
            outputs = [net for pin, net in pins.items() if pin.split("[")[0] in model.outputs and net is not None]
            if any(patched.loads.get(net) for net in outputs):
                continue
            removed.append(instance)
            del patched.instances[instance]
            for pin, net in pins.items():
                if pin.split("[")[0] in model.outputs or net is None:
                    continue
                patched.loads[net] = [load for load in patched.loads[net] if load[0] != instance]
                driver = patched.driver.get(net)
                if driver is not None and not patched.loads[net]:
                    queue.append(driver[0])
        self.removed = sorted(removed)
        patched.index(self.cells)
        self.patched = patched
        self.report += [f"cells added {len(self.added)}", f"loads moved {len(self.moves)}",
                        f"cells removed {len(self.removed)}"]

    def write(self, path):
        def name_of(name):
            if self.escape:
                return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
            return name

        clocked = {(instance, pin) for instance, pin, _ in self.clock_pins}
        with open(path, "w") as handle:
            for net in self.new_nets:
                handle.write(f"net {net}\n")
            for name, (cell, pins) in self.added.items():
                handle.write(f"add {name_of(name)} {cell}\n")
            for name, (cell, pins) in self.added.items():
                for pin, net in sorted(pins.items()):
                    if (name, pin) not in clocked:
                        handle.write(f"connect {name_of(name)} {pin} {net}\n")
            for instance, pin, net in self.moves:
                handle.write(f"connect {instance} {pin} {net}\n")
            for instance, pin, leaves in self.clock_pins:
                handle.write(f"clock {name_of(instance)} {pin} {' '.join(leaves)}\n")
            for instance in self.removed:
                handle.write(f"remove {instance}\n")


def compare(patched, synthesis, cells, seed, fixed, fair, inserted):
    """Every register's next state and every output of the patched database against the new netlist."""
    left = Simulation(patched, cells, seed, fixed, fair)
    right = Simulation(synthesis, cells, seed, fixed, fair)
    left_next = left.next_states()
    right_next = right.next_states()
    failures = []
    differing = 0
    for name in sorted(set(left_next) | set(right_next)):
        if name not in left_next or name not in right_next:
            failures.append(f"register {name} only in the {'new netlist' if name in right_next else 'database'}")
        elif left_next[name] != right_next[name]:
            failures.append(f"register {name} differs")
            differing |= left_next[name] ^ right_next[name]
    right_ports = {plain(name): port for name, port in synthesis.ports.items()}
    for name, (direction, net) in patched.ports.items():
        if direction != "output" or any(fnmatch.fnmatch(plain(name), pattern) for pattern in inserted):
            continue
        other = right_ports.get(plain(name))
        if other is None:
            failures.append(f"output {name} not in the new netlist")
        elif left.values.get(net, 0) != right.values.get(other[1], 0):
            failures.append(f"output {name} differs")
            differing |= left.values.get(net, 0) ^ right.values.get(other[1], 0)
    bits = [bit for bit in range(left.width) if (differing >> bit) & 1]
    return len(left_next), failures, bits


def main():
    parser = argparse.ArgumentParser(description="functional patch of the database from the new netlist")
    parser.add_argument("--database", required=True, help="instances and pins written from the database")
    parser.add_argument("--netlist", required=True, help="new netlist, synthesized with the cut wires kept")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cut", nargs="+", default=[], help="SOURCE=TARGET wires whose loads move")
    parser.add_argument("--cut-width", type=int, default=16)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that layout rewires, not compared")
    parser.add_argument("--tie-high", nargs=2, default=["TIEHIx1_ASAP7_75t_R", "H"])
    parser.add_argument("--tie-low", nargs=2, default=["TIELOx1_ASAP7_75t_R", "L"])
    parser.add_argument("--inverter", nargs=3, default=["INVx1_ASAP7_75t_R", "A", "Y"])
    parser.add_argument("--out", required=True, help="patch file")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    database = read_database_dump(args.database)
    synthesis = read_verilog(args.netlist, cells)
    database.index(cells)
    synthesis.index(cells)
    fixed = {}
    for item in args.hold:
        port, value = item.split("=")
        fixed[port] = int(value)
    print(f"database: {len(database.instances)} instances; new netlist: {len(synthesis.instances)} instances")

    # New registers take the segments' rates like every other cut point. Held at 1/2,
    # the new 16-bit counter never read all ones, and a match that differs only at
    # its saturation passed every check seed.
    fair = set()
    columns = []
    spent = []
    while True:
        print(f"matching on the vectors of seed 1 and {sum(len(bits) for _, bits in columns)} "
              f"counterexample vectors of seeds {' '.join(str(seed) for seed, _ in columns) or 'none'}")
        old = Simulation(database, cells, 1, fixed, fair, columns)
        new = Simulation(synthesis, cells, 1, fixed, fair, columns)
        patch = Patch(database, synthesis, cells, args)
        patch.fair = fair
        patch.seeds = (1,)
        patch.columns = tuple(columns)
        patch.build(old, new, fixed)
        print("\n".join(patch.cut_report))
        print("\n".join(patch.report))
        clean = [seed for seed in CHECK_SEEDS if seed not in spent]
        failed = None
        for seed in clean:
            count, failures, bits = compare(patch.patched, synthesis, cells, seed, fixed, fair, args.inserted)
            if failures:
                print("\n".join(failures[:40]))
                print(f"check, seed {seed}: patched database differs from the new netlist at {len(failures)} "
                      f"points, on {len(bits)} vectors")
                failed = (seed, bits[:COUNTEREXAMPLES])
                break
            print(f"check, seed {seed}: {count} registers and every output equal"
                  f"{' but ' + ' '.join(args.inserted) if args.inserted else ''}")
        if failed is None:
            break
        if not failed[1]:
            fail(f"seed {failed[0]} finds a difference on no vector")
        columns.append(failed)
        spent.append(failed[0])
        if len(CHECK_SEEDS) - len(spent) < MIN_CLEAN_SEEDS:
            fail(f"seeds {' '.join(map(str, spent))} each found a difference; "
                 f"fewer than {MIN_CLEAN_SEEDS} check seeds are left")
    print(f"patch checked on {len(clean)} seeds whose vectors matching did not use")
    patch.write(args.out)


if __name__ == "__main__":
    main()
