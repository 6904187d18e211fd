import re
from collections import defaultdict
from pathlib import Path

from layout_files import unescape

X = 2
INFINITE = 1 << 40
PRIMITIVES = {"and": 0, "or": 1, "nand": 2, "nor": 3, "not": 4, "buf": 5, "xor": 6, "xnor": 7}
AND, OR, NAND, NOR, NOT, BUF, XOR, XNOR = range(8)
INVERTING = {NAND, NOR, NOT, XNOR}
CONSTANT = re.compile(r"^1'b([01])$")


# CELL MODELS
class Model:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.gates = []
        self.states = []
        self.macro = False


def declared_ports(header, body):
    ports = {}
    direction = width = None
    for item in header.split(","):
        match = re.match(r"^\s*(?:(input|output|inout)\s+)?(?:(?:reg|wire|logic)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$",
                         item)
        if match and match.group(1):
            direction = match.group(1)
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        if match and direction:
            ports[match.group(4)] = (direction, width)
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:(?:reg|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    return ports


# Cells are read from the Function part of their models, where a kit model lists its gates and UDPs.
# A master named as a macro is a black box whose outputs the bench sets.
def read_models(paths, macros):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for name, header, body in re.findall(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            model = Model(name)
            ports = declared_ports(header, body)
            model.inputs = {port for port, (direction, _) in ports.items() if direction == "input"}
            model.outputs = {port: width for port, (direction, width) in ports.items() if direction == "output"}
            if name in macros:
                model.macro = True
                models[name] = model
                continue
            function = re.search(r"//\s*Function\b(.*?)(?://\s*Timing\b|\bspecify\b|$)", body, re.S)
            if not function:
                continue
            for kind, arguments in re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", function.group(1), re.M):
                arguments = [argument.strip() for argument in arguments.split(",")]
                if kind in PRIMITIVES:
                    model.gates.append((PRIMITIVES[kind], arguments[0], arguments[1:]))
                else:
                    model.states.append((kind, arguments))
            models[name] = model
    return models


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    netlist = Netlist()
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(wire|reg|supply0|supply1)\b", statement):
            continue
        declaration = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                bits = [name.strip()] if high is None else \
                    [f"{name.strip()}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    netlist.ports[bit] = direction
            continue
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            netlist.assigns.append((unescape(assign.group(1)), unescape(assign.group(2))))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            # Bits of a concatenation run from the most significant.
            nets = [unescape(net.strip()) for net in expression.strip("{}").split(",") if net.strip()]
            if nets:
                pins[pin] = nets[::-1]
        netlist.instances[unescape(name)] = (master, pins)
    return netlist


# GATE MODEL OF THE NETLIST
# Every net gets a number. Each cell becomes the gates of its model, and the outputs of flops, latches,
# macros and held ports become sources. Values are 0, 1 and X, and a load can set only flop and input sources.
class Circuit:
    def __init__(self):
        self.number = {}
        self.names = []
        self.driver = []
        self.operation = []
        self.output = []
        self.operands = []
        self.fanout = []
        self.source = {}
        self.fixed = {}
        self.constant = {value: self.net(f"1'b{value}") for value in (0, 1)}
        for value, net in self.constant.items():
            self.source[net] = ("constant", None)
            self.fixed[net] = value

    def net(self, name):
        number = self.number.get(name)
        if number is None:
            number = self.number[name] = len(self.names)
            self.names.append(name)
            self.driver.append(-1)
            self.fanout.append([])
        return number

    def add_gate(self, operation, output, operands):
        if self.driver[output] >= 0 or output in self.source:
            raise ValueError(f"net {self.names[output]} has two drivers")
        gate = len(self.operation)
        self.operation.append(operation)
        self.output.append(output)
        self.operands.append(operands)
        self.driver[output] = gate
        for operand in operands:
            self.fanout[operand].append(gate)

    def add_source(self, net, kind, label, value=None):
        if self.driver[net] >= 0 or net in self.source:
            raise ValueError(f"net {self.names[net]} has two drivers")
        self.source[net] = (kind, label)
        if value is not None:
            self.fixed[net] = value

    # SETUP
    def finish(self):
        for net in range(len(self.names)):
            if self.driver[net] < 0 and net not in self.source:
                self.source[net] = ("undriven", self.names[net])
        self.order = self.levelize()
        self.position = {gate: index for index, gate in enumerate(self.order)}
        self.controllable = [self.source.get(net, ("",))[0] in ("flop", "input") for net in range(len(self.names))]
        self.values = [X] * len(self.names)
        for net, value in self.fixed.items():
            self.values[net] = value
        for gate in self.order:
            self.values[self.output[gate]] = self.evaluate(gate)
        self.trail = []
        self.zero_cost, self.one_cost = self.costs()

    def levelize(self):
        waiting = [len(operands) for operands in self.operands]
        ready = [gate for gate, count in enumerate(waiting) if count == 0]
        for net in self.source:
            for gate in self.fanout[net]:
                waiting[gate] -= 1
                if waiting[gate] == 0:
                    ready.append(gate)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for load in self.fanout[self.output[gate]]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.operation):
            raise ValueError(f"{len(self.operation) - len(order)} gates lie on combinational loops")
        return order

    def evaluate(self, gate):
        operation = self.operation[gate]
        values = [self.values[net] for net in self.operands[gate]]
        if operation in (AND, NAND):
            result = 0 if 0 in values else X if X in values else 1
        elif operation in (OR, NOR):
            result = 1 if 1 in values else X if X in values else 0
        elif operation in (XOR, XNOR):
            result = X if X in values else sum(values) & 1
        else:
            result = values[0]
        if result != X and operation in INVERTING:
            result ^= 1
        return result

    # SCOAP controllability, with INFINITE for a value that no load can give
    def costs(self, relaxed=(), gates=None):
        zero = {}
        one = {}
        for net, (kind, _) in self.source.items():
            if kind in ("flop", "input") or net in relaxed:
                zero[net] = one[net] = 1
            elif net in self.fixed:
                zero[net] = 0 if self.fixed[net] == 0 else INFINITE
                one[net] = 0 if self.fixed[net] == 1 else INFINITE
            else:
                zero[net] = one[net] = INFINITE
        for gate in self.order if gates is None else gates:
            operation = self.operation[gate]
            low = [zero[net] for net in self.operands[gate]]
            high = [one[net] for net in self.operands[gate]]
            if operation in (AND, NAND):
                cost_one, cost_zero = sum(high), min(low)
            elif operation in (OR, NOR):
                cost_one, cost_zero = min(high), sum(low)
            elif operation in (XOR, XNOR):
                cost_zero, cost_one = low[0], high[0]
                for next_zero, next_one in zip(low[1:], high[1:]):
                    cost_zero, cost_one = (min(cost_zero + next_zero, cost_one + next_one),
                                           min(cost_zero + next_one, cost_one + next_zero))
            else:
                cost_one, cost_zero = high[0], low[0]
            if operation in INVERTING:
                cost_one, cost_zero = cost_zero, cost_one
            output = self.output[gate]
            zero[output] = min(cost_zero + 1, INFINITE)
            one[output] = min(cost_one + 1, INFINITE)
        if gates is not None:
            return zero, one
        return [zero.get(net, INFINITE) for net in range(len(self.names))], \
            [one.get(net, INFINITE) for net in range(len(self.names))]

    def cone(self, nets):
        gates = set()
        sources = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            gate = self.driver[net]
            if gate < 0:
                sources.add(net)
            elif gate not in gates:
                gates.add(gate)
                pending.extend(self.operands[gate])
        return sorted(gates, key=self.position.__getitem__), sources

    # IMPLICATION
    # Values only go from X to 0 or 1 while sources are set, so a gate whose output is known is final.
    def set_source(self, net, value):
        self.trail.append((net, self.values[net]))
        self.values[net] = value
        pending = [net]
        while pending:
            for gate in self.fanout[pending.pop()]:
                output = self.output[gate]
                if self.values[output] != X:
                    continue
                result = self.evaluate(gate)
                if result != X:
                    self.trail.append((output, X))
                    self.values[output] = result
                    pending.append(output)

    def undo(self, mark):
        while len(self.trail) > mark:
            net, value = self.trail.pop()
            self.values[net] = value

    # The source to set next for a net to reach a value, or None where no load can give it
    def backtrace(self, net, value):
        while True:
            gate = self.driver[net]
            if gate < 0:
                return (net, value) if self.controllable[net] and self.values[net] == X else None
            operation = self.operation[gate]
            if operation in INVERTING:
                value ^= 1
            free = [operand for operand in self.operands[gate] if self.values[operand] == X]
            if not free:
                return None
            if operation in (NOT, BUF):
                net = free[0]
                continue
            if operation in (XOR, XNOR):
                parity = sum(self.values[operand] for operand in self.operands[gate] if self.values[operand] != X) & 1
                net = min(free, key=lambda operand: min(self.zero_cost[operand], self.one_cost[operand]))
                if len(free) == 1:
                    value ^= parity
                else:
                    value = 0 if self.zero_cost[net] <= self.one_cost[net] else 1
            else:
                every = value == (1 if operation in (AND, NAND) else 0)
                costs = self.one_cost if value else self.zero_cost
                net = max(free, key=costs.__getitem__) if every else min(free, key=costs.__getitem__)
            if (self.one_cost if value else self.zero_cost)[net] >= INFINITE:
                return None

    # PODEM on the sources, keeping every net of targets at 1. Returns True when found, False when no
    # load can do it with the sources already set, and None when the search gave up.
    def justify(self, targets, limit):
        start = len(self.trail)
        decisions = []
        backtracks = 0
        while True:
            values = [self.values[net] for net in targets]
            step = None
            if 0 not in values:
                if X not in values:
                    return True
                step = self.backtrace(targets[values.index(X)], 1)
            if step:
                decisions.append([step[0], step[1], len(self.trail), False])
                self.set_source(*step)
                continue
            while decisions and decisions[-1][3]:
                decisions.pop()
            if not decisions:
                self.undo(start)
                return False
            backtracks += 1
            if backtracks > limit:
                self.undo(start)
                return None
            decision = decisions[-1]
            self.undo(decision[2])
            decision[1] ^= 1
            decision[3] = True
            self.set_source(decision[0], decision[1])

    def try_justify(self, targets, limit):
        mark = len(self.trail)
        result = self.justify(targets, limit)
        self.undo(mark)
        return result

    # Values of every net over many patterns at once, one bit per pattern, as masks of ones and zeros
    def simulate(self, sources, count):
        full = (1 << count) - 1
        ones = [0] * len(self.names)
        zeros = [0] * len(self.names)
        for net, value in self.fixed.items():
            (ones if value else zeros)[net] = full
        for net, (high, low) in sources.items():
            ones[net], zeros[net] = high, low
        for gate in self.order:
            operation = self.operation[gate]
            operands = self.operands[gate]
            if operation in (AND, NAND, OR, NOR):
                first, second = (ones, zeros) if operation in (AND, NAND) else (zeros, ones)
                both = full
                either = 0
                for net in operands:
                    both &= first[net]
                    either |= second[net]
                high, low = (both, either) if operation in (AND, NAND) else (either, both)
            elif operation in (XOR, XNOR):
                high, low = ones[operands[0]], zeros[operands[0]]
                for net in operands[1:]:
                    high, low = (high & zeros[net]) | (low & ones[net]), (high & ones[net]) | (low & zeros[net])
            else:
                high, low = ones[operands[0]], zeros[operands[0]]
            if operation in INVERTING:
                high, low = low, high
            output = self.output[gate]
            ones[output], zeros[output] = high, low
        return ones, zeros


# A pattern sets the chain flops' outputs and the input bits. Held inputs keep their capture values, and
# macro outputs, latches and flops on no chain are unknown.
def build_circuit(netlist, models, scan_flops, state_output, held):
    circuit = Circuit()
    gate_enables = {}

    def resolve(text, pins, model, instance):
        constant = CONSTANT.match(text)
        if constant:
            return circuit.constant[int(constant.group(1))]
        port = text[len("delayed_"):] if text.startswith("delayed_") and text[len("delayed_"):] in model.inputs \
            else text
        if port in model.inputs or port in model.outputs:
            nets = pins.get(port)
            return circuit.net(nets[0]) if nets else circuit.net(f"{instance}/{port}")
        return circuit.net(f"{instance}/{text}")

    for name, direction in netlist.ports.items():
        if direction != "input":
            continue
        base = name.split("[")[0]
        if base in held:
            circuit.add_source(circuit.net(name), "held", base, held[base])
        else:
            circuit.add_source(circuit.net(name), "input", name)
    for instance, (master, pins) in netlist.instances.items():
        model = models.get(master)
        if model is None:
            raise ValueError(f"no model of {master} ({instance})")
        if instance in scan_flops:
            circuit.add_source(circuit.net(pins[state_output][0]), "flop", instance)
            continue
        if model.macro:
            for pin in model.outputs:
                for net in pins.get(pin, []):
                    circuit.add_source(circuit.net(net), "macro", instance)
            continue
        if not model.gates and not model.states:
            raise ValueError(f"the model of {master} ({instance}) has no gates")
        for operation, output, operands in model.gates:
            circuit.add_gate(operation, resolve(output, pins, model, instance),
                             [resolve(operand, pins, model, instance) for operand in operands])
        for kind, arguments in model.states:
            circuit.add_source(resolve(arguments[0], pins, model, instance), "state", instance)
            # A clock gate passes the clock while its latch holds 1, so the latch input is the gate's enable.
            if "latch" in kind:
                gate_enables[instance] = resolve(arguments[-1], pins, model, instance)
    for target, origin in netlist.assigns:
        circuit.add_gate(BUF, circuit.net(target), [circuit.net(origin)])
    circuit.finish()
    return circuit, gate_enables


# CLOCK PATHS
# The clock gates on the way from a flop's clock pin to a clock input, or the cell that is neither a
# buffer, an inverter nor a clock gate
def clock_path(netlist, models, drivers, instance, clock_gates):
    net = netlist.instances[instance][1].get("CLK", [None])[0]
    gates = []
    for _ in range(256):
        if net is None or net not in drivers:
            return None, gates, f"its clock net {net} has no driver"
        owner, pin = drivers[net]
        if owner is None:
            return pin, tuple(reversed(gates)), None
        master, pins = netlist.instances[owner]
        model = models[master]
        if owner in clock_gates:
            gates.append(owner)
            net = pins.get("CLK", [None])[0]
        elif len(model.inputs) == 1 and len(model.outputs) == 1 and not model.states and not model.macro:
            net = pins.get(next(iter(model.inputs)), [None])[0]
        else:
            return None, gates, f"its clock passes through {owner} ({master}), which is no clock gate"
    return None, gates, "its clock path is over 256 cells long"


def net_drivers(netlist, models):
    drivers = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            drivers[name] = (None, name)
    for instance, (master, pins) in netlist.instances.items():
        model = models.get(master)
        for pin in model.outputs if model else ():
            for net in pins.get(pin, []):
                drivers[net] = (instance, pin)
    for target, origin in netlist.assigns:
        if origin in drivers:
            drivers[target] = drivers[origin]
    return drivers


# REASONS
def held_label(circuit, net):
    kind, label = circuit.source[net]
    if kind == "macro":
        return "SRAM read data"
    if kind == "held":
        value = circuit.fixed.get(net)
        return f"{label} at {1 - value}, which capture holds at {value}" if value is not None else label
    if kind == "state":
        return f"the state of {label}, which is on no chain"
    return f"the undriven net {label}"


# The scan enable opens every gate, and capture is where it is low, so it is never offered as a reason.
def explain(circuit, gate_enables, gates, limit, scan_enable="scan_en"):
    for gate in gates:
        enable = gate_enables[gate]
        if circuit.one_cost[enable] < INFINITE:
            continue
        cone, sources = circuit.cone([enable])
        held = defaultdict(set)
        for net in sources:
            if circuit.source[net][0] not in ("flop", "input", "constant") and \
                    circuit.source[net] != ("held", scan_enable):
                held[held_label(circuit, net)].add(net)
        needs = [label for label, nets in sorted(held.items())
                 if circuit.costs(relaxed=nets, gates=cone)[1][enable] < INFINITE]
        if needs:
            return f"clock gate {gate} cannot open, its enable needs {' or '.join(needs)}"
        every = set().union(*held.values()) if held else set()
        if every and circuit.costs(relaxed=every, gates=cone)[1][enable] < INFINITE:
            return f"clock gate {gate} cannot open, its enable needs {' and '.join(sorted(held))}"
        return f"clock gate {gate} cannot open, its enable is held at 0 in capture"
    for gate in gates:
        if circuit.try_justify([gate_enables[gate]], limit) is False:
            return f"clock gate {gate} cannot open, its enable is 0 for every scan load and input"
    return f"clock gates {' and '.join(gates)} cannot be open together"
