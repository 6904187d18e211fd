#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict


# LIBRARY PINS
def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.cells = {}       # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}      # net -> (cell, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def bits(self, expr, width):
        expr = expr.strip()
        if expr.startswith("{"):
            parts = [part.strip() for part in expr[1:-1].split(",")]
            if len(parts) != width:
                raise ValueError(f"concatenation of {len(parts)} bits on a pin of {width}")
            return [normal(part) for part in reversed(parts)]
        return [normal(expr)]

    def read(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        widths = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire"):
                match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        entries = [name]
                    else:
                        entries = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                    if kind == "input":
                        self.inputs.update(entries)
                    elif kind == "output":
                        self.outputs.update(entries)
                continue
            if statement.startswith("endmodule"):
                continue
            if words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not expected: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            if master not in self.directions:
                raise ValueError(f"{path}: cell {master} of {name} has no LEF view")
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                bus = sorted((p for p in self.directions[master] if re.fullmatch(re.escape(pin) + r"\[\d+\]", p)),
                             key=lambda p: int(p[p.index("[") + 1:-1]))
                if bus:
                    for index, net in enumerate(self.bits(expr, len(bus))):
                        pins[f"{pin}[{index}]"] = net
                elif pin in self.directions[master]:
                    pins[pin] = normal(expr)
                else:
                    raise ValueError(f"{path}: {master} has no pin {pin}")
            self.cells[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net == "":
                    continue
                if self.directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def normal(expr):
    expr = expr.strip()
    if expr.startswith("\\"):
        return expr[1:].strip()
    return expr


# CELL KINDS
def function(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)$", "", base)


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def is_tie(master):
    return master.startswith("TIE")


# CONES
GENERATED = re.compile(r"_\d+_$")


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist

    def boundary(self, net):
        """The name by which the layout finds a net outside the cones, or None inside them."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "PORT":
            return ("port", driver[1])
        cell, pin = driver
        master = self.netlist.cells[cell][0]
        # Cells that the RTL instantiates (the reset synchronizer's bypass, say) keep their names and
        # stay where they are.
        if is_register(master) or is_macro(master) or is_clock_gate(master) or not GENERATED.match(cell):
            return ("pin", cell, pin)
        if is_tie(master):
            return ("tie", function(master))
        return None

    def cone_cells(self, nets):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.boundary(net) is not None:
                continue
            cell, _ = self.netlist.driver[net]
            cells.add(cell)
            master, pins = self.netlist.cells[cell]
            for pin, input_net in pins.items():
                if self.netlist.directions[master][pin] != "OUTPUT":
                    stack.append(input_net)
        return cells


TOP = "snc_router"


# CHANGED REGISTERS
# Each synthesis maps and shares logic in its own way, so the netlists are not compared. The two RTL
# versions are elaborated alike, every flop is cut into an input (its output) and an output (its data and
# enable), and each output is proved against its twin. The flops whose outputs stay unproven have
# changed function, and so have the new ones, whose twins do not exist.
def elaborate(script, sources, name, liberty):
    for path in liberty:
        script.append(f"read_liberty -lib {path}")
    script.append(f"read_slang --top {TOP} {' '.join(sources)}")
    script += [f"hierarchy -top {TOP}", "proc", "memory", "flatten", "opt_clean", f"rename {TOP} {name}"]


def changed_in_rtl(frozen_sources, patched_sources, liberty, work, outputs):
    os.makedirs(work, exist_ok=True)
    libraries = []
    for path in liberty:
        target = os.path.join(work, os.path.basename(path).removesuffix(".gz"))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        libraries.append(target)
    script = []
    elaborate(script, frozen_sources, "frozen", libraries)
    script.append("design -stash frozen")
    elaborate(script, patched_sources, "patched", libraries)
    script += ["design -copy-from frozen -as frozen frozen", "expose -evert-dff t:*dff*", "opt_clean"]

    def run(name, lines):
        path = os.path.join(work, name + ".ys")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log = os.path.join(work, name + ".log")
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", path], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise ValueError(f"the RTL comparison failed, see {log}")
        return open(log).read()

    # New flops make ports that the frozen design lacks, so it gets them, unconnected.
    exposed = os.path.join(work, "exposed.v")
    run("ports", script + [f"write_verilog -noattr {exposed}"])
    ports = {}
    for module in re.finditer(r"module (\w+)\(.*?\);(.*?)endmodule", open(exposed).read(), re.S):
        found = {}
        for port in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;",
                                module.group(2), re.M):
            width = int(port.group(3)) - int(port.group(4)) + 1 if port.group(2) else 1
            found[port.group(5).lstrip("\\")] = (port.group(1), width)
        ports[module.group(1)] = found
    if set(ports) != {"frozen", "patched"}:
        raise ValueError(f"unexpected modules in {exposed}: {sorted(ports)}")
    missing = set(ports["frozen"]) - set(ports["patched"])
    # A removed flop's points stand unconnected in the patched design, so that its input is unproven.
    removed = {name for name in missing if re.search(r"\.[qdc]$", name)}
    if missing - removed:
        raise ValueError(f"ports of the frozen RTL are gone: {sorted(missing - removed)[:5]}")
    script += [f"add -{kind} \\{name} {width} frozen" for name, (kind, width) in ports["patched"].items()
               if name not in ports["frozen"]]
    script += [f"add -{kind} \\{name} {width} patched" for name, (kind, width) in ports["frozen"].items()
               if name in removed]
    script += ["rename -hide frozen/w:* frozen/x:* %d", "rename -hide patched/w:* patched/x:* %d",
               "equiv_make frozen patched compare", "hierarchy -top compare", "equiv_simple", "equiv_status"]
    text = run("compare", script)
    summary = re.search(r"Found (\d+) \$equiv cells in compare:\s+Of those cells (\d+) are proven and (\d+) are "
                        r"unproven", text)
    if not summary:
        raise ValueError("no summary of the RTL comparison")
    lines = re.findall(r"Unproven \$equiv \S+: (.*)", text)
    if len(lines) != int(summary.group(3)):
        raise ValueError("unparsed lines in the RTL comparison")
    unproven = set()
    changed_outputs = set()
    instance_inputs = []
    for signals in lines:
        # Inputs of the SRAMs and instantiated cells are compared where the cells pair up, and
        # such a point carries the name of the net, not of a port. The netlists tell which pins they are.
        point = re.match(r"\\(\S+)_gold(?: \[(\d+)\])? ", signals)
        if not point:
            instance_inputs.append(signals.split()[0].lstrip(chr(92)))
            continue
        name, bit = point.groups()
        port = f"{name}[{bit}]" if bit else name
        if port in outputs:
            changed_outputs.add(port)
            continue
        if not re.search(r"\.[dc]$", name):
            raise ValueError(f"unproven point {name} is no flop input")
        unproven.add((name[:-2], bit or ""))
    return unproven, changed_outputs, instance_inputs


def rtl_name(cell):
    """The RTL flop and bit of a register cell; an instantiated flop keeps its own name."""
    match = re.match(r"(.*?)(?:\[(\d+)\])?\$_\w+_$", cell)
    if not match:
        return cell, ""
    return match.group(1), match.group(2) or ""


def align_register_names(frozen, patched):
    """Gives a patched register the frozen name of its RTL flop and bit, where synthesis named the
    inferred flop type differently (a reset folded into the data logic or not)."""
    frozen_names = {rtl_name(name): name for name, (master, _) in frozen.cells.items() if is_register(master)}
    renamed = {}
    for name, (master, _) in list(patched.cells.items()):
        old = frozen_names.get(rtl_name(name))
        if is_register(master) and old is not None and old != name:
            if old in patched.cells:
                raise ValueError(f"registers {name} and {old} share an RTL flop")
            renamed[name] = old
    for name, old in renamed.items():
        patched.cells[old] = patched.cells.pop(name)
    for net, driver in patched.driver.items():
        if driver[0] in renamed:
            patched.driver[net] = (renamed[driver[0]], driver[1])
    for net, loads in patched.loads.items():
        patched.loads[net] = [(renamed.get(cell, cell), pin) for cell, pin in loads]
    return renamed


def data_pins(master, pins, directions):
    return sorted(p for p in pins if directions[master][p] == "INPUT" and p not in ("CLK",))


def instance_data_pins(master, pins, directions):
    """Inputs of an SRAM or instantiated cell other than its clock; a clock gate's test enable is the flow's."""
    if is_clock_gate(master):
        return ["ENA"]
    return sorted(p for p in pins if directions[master][p] == "INPUT" and p not in ("CLK", "clk"))


# REUSE
# A cone cell whose function and inputs equal those of a cell of the start layout is not copied: its
# loads take that cell's output. The layout's buffers (repair, hold and port buffers) are looked through,
# so a net is known by the first driver behind them.
SYMMETRIC = re.compile(r"(N?AND|N?OR|XN?OR)\d$")


def is_buffer(master):
    return re.match(r"(BUF|HB\d)x", master) is not None


class Layout:
    def __init__(self, netlist):
        self.netlist = netlist
        self.exact = {}
        self.symmetric = {}
        for name, (master, pins) in netlist.cells.items():
            if is_buffer(master) or is_register(master) or is_macro(master) or is_clock_gate(master) or is_tie(master):
                continue
            inputs = [(pin, self.source(net)) for pin, net in pins.items()
                      if netlist.directions[master][pin] != "OUTPUT"]
            if any(source is None for _, source in inputs):
                continue
            self.exact.setdefault((function(master), tuple(sorted(inputs))), name)
            if SYMMETRIC.match(function(master)):
                self.symmetric.setdefault((function(master), tuple(sorted(s for _, s in inputs))), name)

    def source(self, net):
        for _ in range(64):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PORT":
                return net
            master, pins = self.netlist.cells[driver[0]]
            if not is_buffer(master):
                return net
            net = pins["A"]
        return None

    def find(self, master, inputs):
        found = self.exact.get((function(master), tuple(sorted(inputs))))
        if found is None and SYMMETRIC.match(function(master)):
            found = self.symmetric.get((function(master), tuple(sorted(s for _, s in inputs))))
        return found


def reuse(cone, patched, patched_cones, layout):
    """The cone cells that a layout cell stands for, and the layout net of every net that they drive."""
    directions = patched.directions
    nets = {}
    matched = {}

    def layout_net(net):
        if net in nets:
            return nets[net]
        outside = patched_cones.boundary(net)
        if outside is None:
            cell = patched.driver[net][0]
            if cell in cone and match(cell):
                return nets[net]
            return None
        if outside[0] == "port":
            return layout.source(outside[1]) if outside[1] in layout.netlist.driver else None
        if outside[0] == "pin" and outside[1] in layout.netlist.cells:
            return layout.source(layout.netlist.cells[outside[1]][1].get(outside[2], ""))
        return None

    def match(cell):
        if cell in matched:
            return matched[cell] is not None
        matched[cell] = None
        master, pins = patched.cells[cell]
        inputs = []
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                continue
            source = layout_net(net)
            if source is None:
                return False
            inputs.append((pin, source))
        found = layout.find(master, inputs)
        if found is None:
            return False
        layout_master, layout_pins = layout.netlist.cells[found]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                if pin not in layout_pins:
                    return False
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                nets[net] = layout_pins[pin]
                references[net] = ["pin", found, pin]
        matched[cell] = found
        return True

    references = {}
    for cell in sorted(cone):
        match(cell)
    return {cell: found for cell, found in matched.items() if found is not None}, references, layout_net


# FUNCTIONS
# A net's function over the registers, ports and macro pins that feed it, as a truth table, where it
# has few enough of them. Cells are evaluated from their Liberty functions.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s~&|^()]*", expression):
                        raise ValueError(f"{path}: cannot read function of {cell}/{pin}: {match.group(1)}")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Truth:
    """Truth tables of nets over their boundary, for supports of at most LIMIT inputs."""
    LIMIT = 16

    def __init__(self, netlist, boundary, functions):
        self.netlist = netlist
        self.boundary = boundary
        self.functions = functions

    def support(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            outside = self.boundary(net)
            if outside is not None:
                if outside[0] != "tie":
                    found.add(tuple(outside))
                if len(found) > self.LIMIT:
                    return None
                continue
            master, pins = self.netlist.cells[self.netlist.driver[net][0]]
            stack.extend(n for p, n in pins.items() if self.netlist.directions[master][p] != "OUTPUT")
        return found

    def table(self, net, order):
        size = 1 << len(order)
        mask = (1 << size) - 1
        patterns = {}
        for index, variable in enumerate(order):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            patterns[variable] = pattern
        values = {}

        def value(net):
            if net in values:
                return values[net]
            outside = self.boundary(net)
            if outside is not None:
                if outside[0] == "tie":
                    result = mask if outside[1] == "TIEHI" else 0
                else:
                    result = patterns[tuple(outside)]
            else:
                cell, pin = self.netlist.driver[net]
                master, pins = self.netlist.cells[cell]
                expression = self.functions[function_base(master)][pin]
                names = {p: value(n) for p, n in pins.items() if self.netlist.directions[master][p] != "OUTPUT"}
                result = eval(expression, {"__builtins__": {}}, names) & mask
            values[net] = result
            return result

        return value(net)


def function_base(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def same_function(first, first_net, second, second_net):
    """True when both nets have one small support and equal tables, False when they differ, None when the
    supports are too large to tell."""
    support = first.support(first_net)
    other = second.support(second_net)
    if support is None or other is None:
        return None
    if support != other:
        return False
    order = sorted(support)
    return first.table(first_net, order) == second.table(second_net, order)


def rewire_target(layout, cell, pin):
    """The pin to rewire for a register input or an output port: the input of the buffers that serve it
    alone (hold and port buffers), which stay in place."""
    netlist = layout.netlist
    if cell is None:
        target = None
        net = pin
        loads = lambda net: len(netlist.loads.get(net, [])) + (net in netlist.outputs)
    else:
        target = (cell, pin)
        net = netlist.cells[cell][1][pin]
        loads = lambda net: len(netlist.loads.get(net, []))
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT" or loads(net) != 1:
            break
        master, pins = netlist.cells[driver[0]]
        if not is_buffer(master):
            break
        target = (driver[0], "A")
        net = pins["A"]
    if target is None:
        raise ValueError(f"output {pin} has no buffer of its own in the start layout")
    return target, layout.source(net)


# FUNCTIONAL TWINS
# Two syntheses of nearly the same RTL share logic in different ways, so a cone cell often has no cell of
# equal function and inputs in the layout although a layout net computes its output. Nets are simulated
# in both netlists on the same random values of the boundary (registers, ports, macro and instantiated
# pins), and a cone net whose values equal those of a layout net with the same support is proved equal
# to it by the SMT solver z3. Only a proved twin is used; an unproved or undecided one is copied.
class Simulation:
    PATTERNS = 2048

    def __init__(self, netlist, boundary, functions, variables):
        self.netlist = netlist
        self.boundary = boundary
        self.functions = functions
        self.variables = variables
        self.mask = (1 << self.PATTERNS) - 1
        self.values = {}
        self.supports = {}

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            outside = self.boundary(net)
            if outside is not None:
                if outside[0] == "tie":
                    self.values[net] = self.mask if outside[1] == "TIEHI" else 0
                    self.supports[net] = 0
                else:
                    index, pattern = self.variables(tuple(outside))
                    self.values[net] = pattern
                    self.supports[net] = 1 << index
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if self.netlist.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions[function_base(master)][pin]
            names = {p: self.values[n] for p, n in inputs.items()}
            self.values[net] = eval(expression, {"__builtins__": {}}, names) & self.mask
            support = 0
            for n in inputs.values():
                support |= self.supports[n]
            self.supports[net] = support
            stack.pop()
        return self.values[root], self.supports[root]


def smt_expression(expression, pins):
    """A cell function in the Liberty's operators (~ & ^ |, as Python reads them) as an SMT-LIB term."""
    tokens = re.findall(r"\w+|[~&|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def binary(operator, name, lower):
        terms = [lower()]
        while peek() == operator:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f"({name} {' '.join(terms)})"

    def unary():
        token = take()
        if token == "~":
            return f"(not {unary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
            return term
        if token in pins:
            return pins[token]
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        raise ValueError(f"unknown term {token} in {expression}")

    def conjunction():
        return binary("&", "and", unary)

    def exclusive():
        return binary("^", "xor", conjunction)

    def disjunction():
        return binary("|", "or", exclusive)

    term = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {expression}")
    return term


class Prover:
    """Equality of nets of two netlists over shared boundary variables, by one z3 session."""
    def __init__(self, sides, functions):
        self.sides = sides            # side name -> (netlist, boundary)
        self.functions = functions
        self.defined = set()
        self.lines = ["(set-option :timeout 20000)"]

    def name(self, side, net):
        outside = self.sides[side][1](net)
        if outside is not None:
            if outside[0] == "tie":
                return "true" if outside[1] == "TIEHI" else "false"
            key = "|b:" + ":".join(outside[1:]).replace("|", "/") + "|"
            if key not in self.defined:
                self.defined.add(key)
                self.lines.append(f"(declare-const {key} Bool)")
            return key
        return "|" + side + ":" + net.replace("|", "/") + "|"

    def define(self, side, root):
        netlist = self.sides[side][0]
        stack = [root]
        while stack:
            net = stack[-1]
            key = self.name(side, net)
            if key in self.defined or not key.startswith("|" + side + ":"):
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if netlist.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values()
                       if self.name(side, n).startswith("|" + side + ":") and self.name(side, n) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            term = smt_expression(self.functions[function_base(master)][pin],
                                  {p: self.name(side, n) for p, n in inputs.items()})
            self.lines.append(f"(define-fun {key} () Bool {term})")
            self.defined.add(key)
            stack.pop()
        return self.name(side, root)

    def prove(self, pairs):
        """pairs: (side, net, side, net); returns one answer a pair: 'unsat' is a proof of equality."""
        queries = []
        for first_side, first, second_side, second in pairs:
            a = self.define(first_side, first)
            b = self.define(second_side, second)
            queries.append(f"(push 1)\n(assert (not (= {a} {b})))\n(check-sat)\n(pop 1)")
        script = "\n".join(self.lines + queries) + "\n"
        result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
        if result.returncode not in (0, 1) or len(answers) != len(pairs) or \
                any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise RuntimeError(f"z3 gave no answer to each query: {result.stdout[:200]} {result.stderr[:200]}")
        return answers


# A cell without a Liberty function (a latch, say) is taken as a boundary.
def with_functions(netlist, boundary, functions):
    def inner(net):
        outside = boundary(net)
        if outside is not None:
            return outside
        cell, pin = netlist.driver[net]
        if pin not in functions.get(function_base(netlist.cells[cell][0]), {}):
            return ("pin", cell, pin)
        return None
    return inner


def functional_twins(nets, patched, patched_boundary, layout_netlist, layout_boundary, layout, functions, seed=1):
    """The layout net, proved equal, of each given patched net that has one."""
    import random
    generator = random.Random(seed)
    variables = {}

    def variable(key):
        if key not in variables:
            variables[key] = (len(variables), generator.getrandbits(Simulation.PATTERNS))
        return variables[key]

    patched_boundary = with_functions(patched, patched_boundary, functions)
    layout_boundary = with_functions(layout_netlist, layout_boundary, functions)
    patched_simulation = Simulation(patched, patched_boundary, functions, variable)
    layout_simulation = Simulation(layout_netlist, layout_boundary, functions, variable)
    # Candidates are the layout's unbuffered nets, known by their values and support.
    table = {}
    for net, driver in sorted(layout_netlist.driver.items()):
        if driver[0] == "PORT" or layout.source(net) != net:
            continue
        if layout_boundary(net) is not None:
            continue
        value, support = layout_simulation.value(net)
        table.setdefault((value, support), []).append(net)
    candidates = []
    for net in sorted(nets):
        value, support = patched_simulation.value(net)
        found = table.get((value, support), [])
        if found:
            candidates.append((net, found[:4]))
    prover = Prover({"p": (patched, patched_boundary), "l": (layout_netlist, layout_boundary)}, functions)
    queries = [("p", net, "l", other) for net, found in candidates for other in found]
    answers = prover.prove(queries) if queries else []
    twins = {}
    undecided = 0
    for (_, net, _, other), answer in zip(queries, answers):
        if answer == "unsat" and net not in twins:
            twins[net] = other
        elif answer == "unknown":
            undecided += 1
    return twins, len(candidates), undecided


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen-rtl", nargs="+", required=True)
    parser.add_argument("--patched-rtl", nargs="+", required=True)
    parser.add_argument("--blackboxes", nargs="+", required=True, help="Liberty of the cells and SRAMs the RTL instantiates")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--patch", required=True, help="patch for the layout step (Tcl lists)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reuse", help="netlist of the start layout, whose equal cells the patch reuses")
    parser.add_argument("--functions", nargs="+", default=[], help="Liberty files that give the cells' functions")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the patch's cells and nets")
    parser.add_argument("--prove-undecided", action="store_true",
                        help="compare register and gate inputs with too many inputs for a truth table by z3")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
    renamed = align_register_names(frozen, patched)
    frozen_cones = Cones(frozen)
    patched_cones = Cones(patched)

    # REGISTERS
    def registers(netlist):
        return {name: cell for name, cell in netlist.cells.items() if is_register(cell[0])}

    old_registers = registers(frozen)
    new_registers = registers(patched)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    # A register that reads a new one has changed.
    reads_new = set()
    stack = [pins[p] for name in added for master, pins in [new_registers[name]]
             for p in pins if directions[master][p] == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in reads_new:
            continue
        reads_new.add(net)
        for cell, _ in patched.loads.get(net, []):
            master, pins = patched.cells[cell]
            if is_register(master) or is_macro(master) or is_clock_gate(master):
                continue
            stack.extend(n for p, n in pins.items() if directions[master][p] == "OUTPUT")

    changed = []
    for name in sorted(set(new_registers) & set(old_registers)):
        old_master, old_pins = old_registers[name]
        new_master, new_pins = new_registers[name]
        if function(old_master) != function(new_master):
            changed.append(name)
            continue
        if any(new_pins[pin] in reads_new for pin in data_pins(new_master, new_pins, directions)):
            changed.append(name)
    unproven, changed_outputs, instance_inputs = changed_in_rtl(args.frozen_rtl, args.patched_rtl, args.blackboxes,
                                                                args.work, patched.outputs)
    if instance_inputs and not args.reuse:
        raise ValueError(f"unproven input of an SRAM or instantiated cell: {instance_inputs[0]}, which a patch "
                         f"without the start layout cannot rewire")
    changed_outputs = sorted(changed_outputs)
    # A point without a bit is a flop's enable, which stands for all its bits. An array of vectors
    # (name[i][j]) is one flop name[0] to the RTL comparison, with its entries' bits in a row.
    widths = defaultdict(int)
    for name in new_registers:
        match = re.match(r"(.*)\[(\d+)\]\[(\d+)\]\$_\w+_$", name)
        if match:
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(3)) + 1)
    matched = set()
    for name in new_registers:
        flop, bit = rtl_name(name)
        hits = {(flop, bit), (flop, "")} & unproven
        match = re.match(r"(.*)\[(\d+)\]\[(\d+)\]\$_\w+_$", name)
        if match:
            base, entry, index = match.group(1), int(match.group(2)), int(match.group(3))
            hits |= {(base + "[0]", str(entry * widths[base] + index)), (base + "[0]", "")} & unproven
        if hits:
            matched |= hits
            if name in old_registers:
                changed.append(name)
    unmatched = sorted(unproven - matched)
    changed = sorted(set(changed))

    # CLOCK GATES
    # A gate is known by the registers it clocks. A gate whose enable changed, or a new gate, would
    # change the clock tree, which the patch must not do.
    def gates(netlist, cones):
        found = {}
        for name, (master, pins) in netlist.cells.items():
            if not is_clock_gate(master):
                continue
            sinks = tuple(sorted(cell for cell, _ in netlist.loads.get(pins["GCLK"], [])))
            found[sinks] = (name, None)
        return found

    old_gates = gates(frozen, frozen_cones)
    new_gates = gates(patched, patched_cones)
    gate_faults = []
    if args.reuse:
        # Against the start layout itself, since the two syntheses may group unchanged registers under
        # other inferred gates: each changed register keeps its clock source, and each new one has a
        # source that the layout has.
        layout_netlist = Netlist(args.reuse, directions)
        def layout_clock(cell, pin="CLK"):
            net = layout_netlist.cells[cell][1][pin]
            for _ in range(64):
                driver = layout_netlist.driver.get(net)
                if driver is None:
                    return None
                if driver[0] == "PORT":
                    return ("port", net)
                master, pins = layout_netlist.cells[driver[0]]
                if is_clock_gate(master):
                    return ("pin", driver[0], driver[1])
                if not is_buffer(master):
                    return None
                net = pins["A"]
            return None
        # Inferred gates are numbered anew by each synthesis, so a gate is known by its registers.
        layout_sinks = defaultdict(set)
        for name, (master, _) in layout_netlist.cells.items():
            if is_register(master):
                layout_sinks[layout_clock(name)].add(name)
        patched_sinks = defaultdict(set)
        for name, (master, pins) in patched.cells.items():
            if is_register(master):
                patched_sinks[patched_cones.boundary(pins["CLK"])].add(name)
        # Synthesis splits the registers of one enable over several gates, differently each time. So each
        # layout gate that clocks a changed register must find every register it keeps (the removed ones
        # leave) clocked in the patch by gates of one enable function, which its enable then takes.
        gate_functions = read_functions(args.functions)
        gate_truth = Truth(patched, patched_cones.boundary, gate_functions)
        gate_prover = Prover({"p": (patched, with_functions(patched, patched_cones.boundary, gate_functions))},
                             gate_functions)
        for clock in sorted({layout_clock(name) for name in changed}, key=str):
            members = layout_sinks[clock] - set(removed)
            missing = sorted(members - set(new_registers))
            if clock is None or missing:
                gate_faults.append(f"layout clock {clock} of changed registers has registers without a twin in the "
                                   f"patch: {missing[:3]}")
                continue
            sources = sorted({patched_cones.boundary(new_registers[name][1]["CLK"]) for name in members}, key=str)
            if len(sources) == 1:
                continue
            if clock[0] != "pin" or any(source[0] != "pin" or not is_clock_gate(patched.cells[source[1]][0])
                                        for source in sources):
                gate_faults.append(f"registers of layout clock {clock} are clocked from {sources[:3]} in the patch")
                continue
            enables = [patched.cells[source[1]][1]["ENA"] for source in sources]
            open_pairs = []
            for other in enables[1:]:
                same = same_function(gate_truth, enables[0], gate_truth, other)
                if same is None:
                    open_pairs.append(("p", enables[0], "p", other))
                elif not same:
                    gate_faults.append(f"registers of layout gate {clock[1]} are clocked in the patch by gates of "
                                       f"other enables: {sources[0][1]} and {patched.driver[other][0]}")
                    break
            else:
                if open_pairs and any(answer != "unsat" for answer in gate_prover.prove(open_pairs)):
                    gate_faults.append(f"registers of layout gate {clock[1]} are clocked in the patch by gates whose "
                                       f"enables z3 did not prove equal: {[source[1] for source in sources][:3]}")
        clock_map = {}
        for name in added:
            source = patched_cones.boundary(new_registers[name][1]["CLK"])
            known = [clock for clock, sinks in layout_sinks.items()
                     if clock is not None and sinks - set(removed) == patched_sinks[source] - set(added)]
            if len(known) != 1:
                gate_faults.append(f"new register {name} is clocked from {source}, which has no twin in the layout")
            else:
                clock_map[source] = known[0]
        new_gates = {}
    for sinks, (name, enable) in new_gates.items():
        known = [registers for registers in old_gates if set(registers) & set(sinks)]
        if not known:
            if set(sinks) <= set(added):
                gate_faults.append(f"new clock gate {name} for {len(sinks)} new registers")
            continue
        if len(known) > 1 or set(known[0]) - set(removed) != set(sinks) - set(added):
            gate_faults.append(f"clock gate {name} clocks another set of registers")

    # PATCH CONES
    # Each changed or new register keeps its own cell; only its data cone is copied. With the start
    # layout at hand, a register input or gate enable whose function is unchanged keeps its logic, and a
    # changed one is rewired ahead of the buffers that serve it alone.
    rewires = []
    unchanged_pins = 0
    undecided_pins = 0
    proved_pins = 0
    if args.reuse:
        functions = read_functions(args.functions)

        def layout_boundary(net):
            driver = layout_netlist.driver.get(net)
            if driver is None:
                raise ValueError(f"layout net {net} has no driver")
            if driver[0] == "PORT":
                return ("port", driver[1])
            cell, pin = driver
            master = layout_netlist.cells[cell][0]
            if is_register(master) or is_macro(master) or is_clock_gate(master) or \
                    (cell in patched.cells and not GENERATED.match(cell)):
                return ("pin", cell, pin)
            if is_tie(master):
                return ("tie", function(master))
            return None

        patched_truth = Truth(patched, patched_cones.boundary, functions)
        layout_truth = Truth(layout_netlist, layout_boundary, functions)

        # With --prove-undecided, a pin with too many inputs for a truth table goes to z3, and keeps its
        # logic when proved unchanged; otherwise such a pin is rewired.
        deferred = []

        def decide(patched_net, layout_cell, layout_pin):
            nonlocal unchanged_pins, undecided_pins
            same = same_function(patched_truth, patched_net, layout_truth,
                                 layout_netlist.cells[layout_cell][1][layout_pin])
            if same:
                unchanged_pins += 1
                return
            if same is None and args.prove_undecided:
                deferred.append((patched_net, layout_cell, layout_pin))
                return
            if same is None:
                undecided_pins += 1
            target, _ = rewire_target(layout, layout_cell, layout_pin)
            rewires.append((patched_net, target))

        def prove_deferred():
            nonlocal unchanged_pins, undecided_pins, proved_pins
            if not deferred:
                return
            prover = Prover({"p": (patched, with_functions(patched, patched_cones.boundary, functions)),
                             "l": (layout_netlist, with_functions(layout_netlist, layout_boundary, functions))},
                            functions)
            answers = prover.prove([("p", net, "l", layout_netlist.cells[cell][1][pin]) for net, cell, pin in deferred])
            for (net, cell, pin), answer in zip(deferred, answers):
                if answer == "unsat":
                    unchanged_pins += 1
                    proved_pins += 1
                    continue
                if answer == "unknown":
                    undecided_pins += 1
                target, _ = rewire_target(layout, cell, pin)
                rewires.append((net, target))
            deferred.clear()

        layout = Layout(layout_netlist)
        gate_pairs = {}
        for name in changed:
            master, pins = new_registers[name]
            for pin in data_pins(master, pins, directions):
                decide(pins[pin], name, pin)
            source = patched_cones.boundary(pins["CLK"])
            if source[0] == "pin" and is_clock_gate(patched.cells[source[1]][0]):
                gate_pairs[layout_clock(name)[1]] = source[1]
        # A gate's test enable is the flow's, so only its enable is compared.
        for layout_gate, patched_gate in sorted(gate_pairs.items()):
            decide(patched.cells[patched_gate][1]["ENA"], layout_gate, "ENA")
        prove_deferred()
        for port in changed_outputs:
            target, _ = rewire_target(layout, None, port)
            rewires.append((port, target))

        # SRAM AND INSTANTIATED CELL INPUTS
        # Where the RTL comparison finds such an input changed, every data input of the SRAMs and of the
        # cells that the RTL instantiates is compared with its layout pin, by truth table or else by z3,
        # and a changed one is rewired like a register input. An undecided pin stops the patch.
        instance_pins = []
        if instance_inputs:
            pairs = []
            for name in sorted(set(patched.cells) & set(layout_netlist.cells)):
                master, pins = patched.cells[name]
                # Inferred gates are numbered anew by each synthesis, so only RTL names pair up.
                if GENERATED.match(name) or "$" in name or is_register(master):
                    continue
                for pin in instance_data_pins(master, pins, directions):
                    same = same_function(patched_truth, pins[pin], layout_truth,
                                         layout_netlist.cells[name][1][pin])
                    if same is None:
                        pairs.append((name, pin))
                    elif not same:
                        instance_pins.append((name, pin))
            if pairs:
                prover = Prover({"p": (patched, with_functions(patched, patched_cones.boundary, functions)),
                                 "l": (layout_netlist, with_functions(layout_netlist, layout_boundary, functions))},
                                functions)
                answers = prover.prove([("p", patched.cells[name][1][pin], "l", layout_netlist.cells[name][1][pin])
                                        for name, pin in pairs])
                for (name, pin), answer in zip(pairs, answers):
                    if answer == "unknown":
                        raise ValueError(f"z3 could not decide whether input {pin} of {name} changed")
                    if answer == "sat":
                        instance_pins.append((name, pin))
            if not instance_pins:
                raise ValueError(f"the RTL comparison finds {len(instance_inputs)} changed inputs of SRAMs or "
                                 f"instantiated cells, and the netlists none")
            for name, pin in sorted(instance_pins):
                target, _ = rewire_target(layout, name, pin)
                rewires.append((patched.cells[name][1][pin], target))
    else:
        for name in changed:
            master, pins = new_registers[name]
            rewires.extend((pins[p], (name, p)) for p in data_pins(master, pins, directions))
        if changed_outputs:
            raise ValueError(f"outputs {changed_outputs[:3]} changed, which a patch without the start layout "
                             f"cannot rewire")

    roots = []
    for name in changed + added:
        master, pins = new_registers[name]
        roots.extend(pins[p] for p in data_pins(master, pins, directions))
    cone = patched_cones.cone_cells(roots + [net for net, _ in rewires])
    needed = len(cone)
    roots = [net for net, _ in rewires]
    for name in added:
        master, pins = new_registers[name]
        roots.extend(pins[p] for p in data_pins(master, pins, directions))

    reused = {}
    references = {}
    if args.reuse:
        reused, references, layout_net = reuse(cone, patched, patched_cones, layout)
        # Nets of the cones that a layout net computes, although no layout cell equals their driver
        open_nets = set()
        for cell in cone:
            master, pins = patched.cells[cell]
            open_nets.update(n for p, n in pins.items() if directions[master][p] == "OUTPUT" and n not in references)
        twins, twin_candidates, twins_undecided = functional_twins(
            open_nets, patched, patched_cones.boundary, layout_netlist, layout_boundary, layout, functions)
        for net, other in twins.items():
            driver = layout_netlist.driver[other]
            references[net] = ["port", other] if driver[0] == "PORT" else ["pin", driver[0], driver[1]]
        # A register input whose new function is already on its pin keeps its net.
        kept_rewires = []
        for net, (cell, pin) in rewires:
            if net in twins and twins[net] == layout.source(layout_netlist.cells[cell][1][pin]):
                unchanged_pins += 1
                continue
            kept_rewires.append((net, (cell, pin)))
        rewires = kept_rewires
        roots = [net for net, _ in rewires]
        for name in added:
            master, pins = new_registers[name]
            roots.extend(pins[p] for p in data_pins(master, pins, directions))
        # Only the cells that the copied ones still read are brought in.
        copied = set()
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in references or patched_cones.boundary(net) is not None:
                continue
            seen.add(net)
            cell = patched.driver[net][0]
            copied.add(cell)
            master, pins = patched.cells[cell]
            stack.extend(n for p, n in pins.items() if directions[master][p] != "OUTPUT")
        cone = copied
    else:
        cone = patched_cones.cone_cells(roots)

    def reference(net):
        if net in references:
            return references[net]
        outside = patched_cones.boundary(net)
        if outside is None:
            return ["net", args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)]
        return list(outside)

    lines = []
    for cell in sorted(cone):
        master, pins = patched.cells[cell]
        connections = []
        for pin in sorted(pins):
            connections.extend([pin, reference(pins[pin])])
        lines.append(["cell", args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", cell), master, connections])
    for name in added:
        master, pins = new_registers[name]
        clock = patched_cones.boundary(pins["CLK"])
        if clock is None:
            raise ValueError(f"new register {name} is clocked by logic")
        if args.reuse:
            if clock not in clock_map:
                continue
            clock = clock_map[clock]
        connections = []
        for pin in sorted(pins):
            if pin == "CLK":
                continue
            connections.extend([pin, reference(pins[pin])])
        lines.append(["register", name, master, list(clock), connections])
    for net, (cell, pin) in rewires:
        lines.append(["rewire", cell, pin, reference(net)])
    for name in removed:
        lines.append(["remove", name])

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(element) for element in item) + "}"
        text = str(item)
        if re.search(r"[\s{}\[\]$\\\"]", text):
            return "{" + text + "}"
        return text

    with open(args.patch, "w") as handle:
        handle.write("# written by scripts/eco_patch.py\n")
        for line in lines:
            handle.write(" ".join(tcl(element) for element in line) + "\n")

    # REPORT
    kinds = defaultdict(int)
    for cell in cone:
        kinds[function(patched.cells[cell][0])] += 1
    with open(args.report, "w") as handle:
        if renamed:
            handle.write(f"registers renamed to their frozen names {len(renamed)}\n")
        handle.write(f"registers changed {len(changed)}\n")
        for name in changed:
            handle.write(f"  changed {name}\n")
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  added {name}\n")
        handle.write(f"registers removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  removed {name}\n")
        if args.reuse:
            handle.write(f"outputs changed {len(changed_outputs)}\n")
            for port in changed_outputs:
                handle.write(f"  changed output {port}\n")
            handle.write(f"cells of the changed cones {needed}\n")
            handle.write(f"cells reused from the start layout {len(reused)}\n")
            handle.write(f"nets of the cones proved equal to a layout net {len(twins)} of {twin_candidates} "
                         f"with equal simulation, {twins_undecided} undecided\n")
            handle.write(f"register and gate inputs whose function is unchanged {unchanged_pins}\n")
            if args.prove_undecided:
                handle.write(f"register and gate inputs proved unchanged by z3 {proved_pins}\n")
            handle.write(f"register and gate inputs rewired {len(rewires)}, {undecided_pins} of them with too "
                         f"many inputs to compare\n")
            handle.write(f"SRAM and instantiated cell inputs changed {len(instance_pins)}\n")
            for name, pin in sorted(instance_pins):
                handle.write(f"  changed input {name}/{pin}\n")
        handle.write(f"cone cells {len(cone)}\n")
        for kind, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
            handle.write(f"  {kind} {count}\n")
        handle.write(f"RTL flops changed without a register of their name {len(unmatched)}\n")
        for name, bit in unmatched:
            handle.write(f"  unmatched {name}{'[' + bit + ']' if bit else ''}\n")
        for fault in gate_faults:
            handle.write(f"FAULT {fault}\n")
    print(open(args.report).read(), end="")
    if gate_faults:
        print("eco_patch: the patch changes the clock tree", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
