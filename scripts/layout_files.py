import re
import subprocess
import sys
from collections import defaultdict


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def figure(self, name, value, unit=""):
        text = f"{value:.3f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)
        print(f"FIGURE {name} {text}{' ' + unit if unit else ''}")

    def miss(self, message):
        self.misses.append(message)
        print(f"miss: {message}")

    def finish(self):
        if self.misses:
            print(f"FAIL {self.name}: {len(self.misses)} misses")
            sys.exit(1)
        print(f"PASS {self.name}")
        sys.exit(0)

    def abort(self, message):
        print(f"error: {message}")
        print(f"FAIL {self.name}: could not run")
        sys.exit(1)


# BENCH RUNS
def run_bench(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{what}: the simulation timed out after {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if status != 0 or last != "BENCH PASS":
        raise RuntimeError(f"{what}: the bench did not pass (exit {status}), see {log}")
    return lines


def unescape(name):
    return name.replace("\\", "")


# NETLIST AND SCAN CHAINS
def read_chains(path):
    chains = defaultdict(list)
    with open(path) as file:
        header = file.readline().split()
        if header != ["chain", "position", "domain", "flop"]:
            raise ValueError(f"{path}: unexpected columns {header}")
        for number, line in enumerate(file, 2):
            if not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            chains[int(words[0])].append((int(words[1]), words[2], words[3]))
    if not chains:
        raise ValueError(f"{path}: no chains")
    for chain, flops in chains.items():
        if [position for position, _, _ in flops] != list(range(1, len(flops) + 1)):
            raise ValueError(f"{path}: chain {chain} skips a position")
    return chains


def read_ports(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    body = module.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        masters[name.lstrip("\\")] = master
    return ports, masters


# The chain list must match the scan ports, and every flop in it must be an SDFH cell.
def read_scan(netlist, chain_list, top):
    chains = read_chains(chain_list)
    ports, masters = read_ports(netlist, top)
    scan_width = ports.get("scan_out", (None, None))[1]
    if not scan_width or ports.get("scan_in", (None, None))[1] != scan_width:
        raise ValueError("the netlist has no scan_in and scan_out buses of one width")
    width = int(re.match(r"\[(\d+):", scan_width).group(1)) + 1
    if sorted(chains) != list(range(width)):
        raise ValueError(f"the chain list holds chains {sorted(chains)[:5]}..., the netlist {width} scan ports")
    for chain, flops in chains.items():
        for _, _, flop in flops:
            master = masters.get(unescape(flop))
            if master is None or not master.startswith("SDFH"):
                raise ValueError(f"chain {chain} lists {flop}, which is {master or 'not in the netlist'}, "
                                 f"not an SDFH flop")
    return chains, ports, masters, width


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.size = None
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    (master.outputs if words[1] == "OUTPUT" else master.inputs).add(pin)
                elif words[0] == "USE" and pin:
                    if words[1] in ("POWER", "GROUND"):
                        master.inputs.discard(pin)
                        master.outputs.discard(pin)
                    elif words[1] == "CLOCK":
                        master.clocks.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise ValueError("the LEF files hold no macros")
    return masters


# DEF

class Layout:
    def __init__(self):
        self.scale = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.inputs = set()
        self.nets = {}


def _section(text, name, path, required=True):
    match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise ValueError(f"{path}: no {name} section")
        return ""
    return match.group(1)


def read_def(path, nets=False):
    with open(path) as file:
        text = file.read()
    layout = Layout()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    layout.scale = float(units.group(1))
    layout.die = tuple(int(value) / layout.scale for value in die.groups())

    for statement in _section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read component '{statement.strip()[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        location = (int(place.group(2)) / layout.scale, int(place.group(3)) / layout.scale) if place else None
        layout.components[unescape(words[1])] = (words[2], location, place.group(4) if place else None)

    for statement in _section(text, "PINS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: cannot read pin '{statement.strip()[:80]}'")
        shape = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        centre = None
        if shape and place:
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            centre = ((int(place.group(2)) + (x0 + x1) / 2) / layout.scale,
                      (int(place.group(3)) + (y0 + y1) / 2) / layout.scale)
        layout.pins[unescape(words[1])] = centre
        if re.search(r"\+\s+DIRECTION\s+INPUT", statement):
            layout.inputs.add(unescape(words[1]))

    if nets:
        for statement in _section(text, "NETS", path).split(";"):
            head = statement.split(" + ")[0].split("\n+")[0]
            words = head.split()
            if not words:
                continue
            if words[0] != "-":
                raise ValueError(f"{path}: cannot read net '{statement.strip()[:80]}'")
            layout.nets[unescape(words[1])] = [(unescape(owner), pin) for owner, pin in
                                               re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return layout


# Ports stand in the nets with the owner PIN.
class Connectivity:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, terminals in layout.nets.items():
            for owner, pin in terminals:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if pin in layout.inputs:
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                master = masters.get(layout.components[owner][0])
                if master is None:
                    raise ValueError(f"no LEF macro for {owner} ({layout.components[owner][0]})")
                if pin in master.outputs:
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, instance):
        return self.masters[self.layout.components[instance][0]]
