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


def changed_in_rtl(frozen_sources, patched_sources, liberty, work):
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
    if missing:
        raise ValueError(f"flops or ports of the frozen RTL are gone: {sorted(missing)[:5]}")
    script += [f"add -{kind} \\{name} {width} frozen" for name, (kind, width) in ports["patched"].items()
               if name not in ports["frozen"]]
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
    for signals in lines:
        # Inputs of the SRAMs and instantiated cells are compared where the cells pair up, and
        # such a point carries the name of the net, not of a port.
        point = re.match(r"\\(\S+)_gold(?: \[(\d+)\])? ", signals)
        if not point:
            raise ValueError(f"unproven input of an SRAM or instantiated cell: {signals.split()[0].lstrip(chr(92))}")
        name, bit = point.groups()
        if not re.search(r"\.[dc]$", name):
            raise ValueError(f"unproven point {name} is no flop input")
        unproven.add((name[:-2], bit or ""))
    return unproven


def rtl_name(cell):
    """The RTL flop and bit of a register cell; an instantiated flop keeps its own name."""
    match = re.match(r"(.*?)(?:\[(\d+)\])?\$_\w+_$", cell)
    if not match:
        return cell, ""
    return match.group(1), match.group(2) or ""


def data_pins(master, pins, directions):
    return sorted(p for p in pins if directions[master][p] == "INPUT" and p not in ("CLK",))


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
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    frozen = Netlist(args.frozen, directions)
    patched = Netlist(args.patched, directions)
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
    unproven = changed_in_rtl(args.frozen_rtl, args.patched_rtl, args.blackboxes, args.work)
    # A point without a bit is a flop's enable, which stands for all its bits.
    matched = set()
    for name in new_registers:
        flop, bit = rtl_name(name)
        hits = {(flop, bit), (flop, "")} & unproven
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
    for sinks, (name, enable) in new_gates.items():
        known = [registers for registers in old_gates if set(registers) & set(sinks)]
        if not known:
            if set(sinks) <= set(added):
                gate_faults.append(f"new clock gate {name} for {len(sinks)} new registers")
            continue
        if len(known) > 1 or set(known[0]) - set(removed) != set(sinks) - set(added):
            gate_faults.append(f"clock gate {name} clocks another set of registers")

    # PATCH CONES
    # Each changed or new register keeps its own cell; only its data cone is copied.
    roots = []
    for name in changed + added:
        master, pins = new_registers[name]
        roots.extend(pins[p] for p in data_pins(master, pins, directions))
    cone = patched_cones.cone_cells(roots)

    def reference(net):
        outside = patched_cones.boundary(net)
        if outside is None:
            return ["net", "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]
        return list(outside)

    lines = []
    for cell in sorted(cone):
        master, pins = patched.cells[cell]
        connections = []
        for pin in sorted(pins):
            connections.extend([pin, reference(pins[pin])])
        lines.append(["cell", "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", cell), master, connections])
    for name in added:
        master, pins = new_registers[name]
        clock = patched_cones.boundary(pins["CLK"])
        if clock is None:
            raise ValueError(f"new register {name} is clocked by logic")
        connections = []
        for pin in sorted(pins):
            if pin == "CLK":
                continue
            connections.extend([pin, reference(pins[pin])])
        lines.append(["register", name, master, list(clock), connections])
    for name in changed:
        master, pins = new_registers[name]
        for pin in data_pins(master, pins, directions):
            lines.append(["rewire", name, pin, reference(pins[pin])])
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
        handle.write(f"registers changed {len(changed)}\n")
        for name in changed:
            handle.write(f"  changed {name}\n")
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  added {name}\n")
        handle.write(f"registers removed {len(removed)}\n")
        for name in removed:
            handle.write(f"  removed {name}\n")
        handle.write(f"cone cells {len(cone)}\n")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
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
