#!/usr/bin/env python3
"""Hold the placed layout and the flow settings to the floorplan and scan rules."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))
        print(f"FAIL {check}: {message}")


# INPUTS

def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match and not line.lstrip().startswith("#"):
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ValueError("no cell sizes in the LEF files")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as file:
        text = file.read()
    layout = {"components": {}, "pins": {}, "rows": [], "special": defaultdict(set)}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x)
        layout["rows"].append((int(x) / scale, int(y) / scale, (int(x) + width) / scale, site))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            layout["components"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orientation)
        elif re.search(r"-\s+\S+\s+\S+", statement):
            layout["components"][unescape(statement.split()[1])] = (statement.split()[2], None, None, None)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        raise ValueError(f"{path}: no PINS section")
    for statement in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not layer or not place:
            layout["pins"][unescape(name.group(1))] = None
            continue
        x, y = int(place.group(2)), int(place.group(3))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        layout["pins"][unescape(name.group(1))] = (
            layer.group(1), (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for statement in special.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            if name:
                layout["special"][name.group(1)].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    layout["signal_layers"] = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        layout["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(1)))
    return layout


def read_netlist(path):
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    cells = {}
    aliases = {}
    for statement in re.split(r";\s*", text):
        statement = statement.strip()
        if not statement or re.match(r"^(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\b", statement):
            continue
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            aliases[unescape(assign.group(1))] = unescape(assign.group(2))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[unescape(name)] = (master, pins)
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells, aliases


# CHECKS

def check_utilization(settings, sizes, floorplan, failures):
    rows = floorplan["rows"]
    if not rows:
        failures.add("utilization", "the floorplan has no rows")
        return None
    height = sizes[rows[0][3]][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + height)
    cell_area = macro_area = 0.0
    for master, *_ in floorplan["components"].values():
        match = re.match(r"^DFFHQNx(\d+)_(ASAP7_75t_\w+)$", master)
        if match:
            master = f"SDFHx{match.group(1)}_{match.group(2)}"
        if master not in sizes:
            failures.add("utilization", f"no size for {master}")
            return
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    width, height = core[2] - core[0], core[3] - core[1]
    target = float(settings["CORE_UTILIZATION"])
    drift = float(settings["CORE_UTILIZATION_DRIFT"])
    print(f"utilization {utilization:.2f}% of a {width:.3f} x {height:.3f} um core, outline frozen at {target}%")
    frozen = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    if abs(width - frozen[0]) > 1e-3 or abs(height - frozen[1]) > 1e-3:
        failures.add("utilization", f"the core is {width:.3f} x {height:.3f} um, not the frozen {frozen[0]} x {frozen[1]} um")
    if abs(utilization - target) > drift:
        failures.add("utilization", f"{utilization:.2f}% at the floorplan, more than {drift} points from {target}%")
    ratio = (core[3] - core[1]) / (core[2] - core[0])
    if abs(ratio / float(settings["CORE_ASPECT_RATIO"]) - 1) > 0.01:
        failures.add("utilization", f"core height over width is {ratio:.3f}, not {settings['CORE_ASPECT_RATIO']}")
    return core


def macro_boxes(settings, sizes, layout):
    boxes = {}
    for name, (master, x, y, orientation) in layout["components"].items():
        if master in (settings["BANK_MACRO"], settings["MAP_MACRO"]):
            width, height = sizes[master]
            boxes[name] = (master, x, y, x + width, y + height, orientation)
    return boxes


def check_macros(settings, sizes, layout, core, failures):
    boxes = macro_boxes(settings, sizes, layout)
    banks = {}
    maps = {}
    for name, box in boxes.items():
        bank = re.search(r"g_bank\[(\d+)\]", name)
        map_ = re.search(r"u_map(\d+)", name)
        if box[0] == settings["BANK_MACRO"] and bank:
            banks[int(bank.group(1))] = (name, box)
        elif box[0] == settings["MAP_MACRO"] and map_:
            maps[int(map_.group(1))] = (name, box)
        else:
            failures.add("macros", f"{name} is neither a numbered bank nor a numbered map")
    names = sorted(boxes)
    for index, first in enumerate(names):
        _, x0, y0, x1, y1, _ = boxes[first]
        if x0 < core[0] - 1e-3 or y0 < core[1] - 1e-3 or x1 > core[2] + 1e-3 or y1 > core[3] + 1e-3:
            failures.add("macros", f"{first} leaves the core")
        for second in names[index + 1:]:
            _, u0, v0, u1, v1, _ = boxes[second]
            if x0 < u1 - 1e-3 and u0 < x1 - 1e-3 and y0 < v1 - 1e-3 and v0 < y1 - 1e-3:
                failures.add("macros", f"{first} overlaps {second}")

    channel = float(settings["BANK_CHANNEL"])
    if len(banks) % 2 or sorted(banks) != list(range(len(banks))):
        failures.add("macros", f"banks are not numbered in pairs: {sorted(banks)}")
    for pair in range(len(banks) // 2):
        if 2 * pair + 1 not in banks:
            continue
        left_name, left = banks[2 * pair]
        right_name, right = banks[2 * pair + 1]
        if ORIENTATIONS.get(left[5]) != "MY" or ORIENTATIONS.get(right[5]) != "R0":
            failures.add("orientation", f"bank pair {pair} is {ORIENTATIONS.get(left[5], left[5])} and "
                         f"{ORIENTATIONS.get(right[5], right[5])}, not MY and R0")
        gap = right[1] - left[3]
        if abs(left[2] - right[2]) > 1e-3 or abs(gap - channel) > 0.2:
            failures.add("macros", f"bank pair {pair} does not face a {channel} um channel (gap {gap:.2f} um)")
    north = [box for _, box in banks.values() if abs(box[4] - core[3]) < 0.1]
    if not north:
        failures.add("macros", "no bank lies along the north edge")
    pair_gap = float(settings["BANK_PAIR_GAP"])

    # Pairs off the north edge stand in rows that end at the east edge, with no more pairs side by side
    # than the plan gives for this bank count.
    row_pairs = dict(entry.split(":") for entry in settings["BANK_EAST_ROW_PAIRS"].split())
    allowed = int(row_pairs.get(str(len(banks)), 0))
    rows = defaultdict(list)
    for pair in range(len(banks) // 2):
        if 2 * pair + 1 in banks and abs(banks[2 * pair + 1][1][4] - core[3]) >= 0.1:
            rows[round(banks[2 * pair + 1][1][2], 2)].append(pair)
    for y, pairs in sorted(rows.items()):
        pairs.sort(key=lambda pair: banks[2 * pair][1][1])
        if len(pairs) > allowed:
            failures.add("macros", f"{len(pairs)} bank pairs stand side by side at y = {y} um, where the plan "
                         f"allows {allowed} for {len(banks)} banks")
        if abs(banks[2 * pairs[-1] + 1][1][3] - core[2]) >= 0.1:
            failures.add("macros", f"the bank row at y = {y} um does not end at the east edge")
        for first, second in zip(pairs, pairs[1:]):
            gap = banks[2 * second][1][1] - banks[2 * first + 1][1][3]
            if gap < pair_gap - 1e-3 or gap > pair_gap + 0.2:
                failures.add("macros", f"bank pairs {first} and {second} stand {gap:.3f} um apart in a row, "
                             f"not {pair_gap} um")
    north_pairs = sorted(pair for pair in range(len(banks) // 2)
                         if 2 * pair + 1 in banks and abs(banks[2 * pair][1][4] - core[3]) < 0.1)
    for first, second in zip(north_pairs, north_pairs[1:]):
        gap = banks[2 * second][1][1] - banks[2 * first + 1][1][3]
        if gap < pair_gap - 1e-3:
            failures.add("macros", f"bank pairs {first} and {second} stand {gap:.3f} um apart, under {pair_gap} um")

    low, high = (float(value) for value in settings["MAP_OFFSET_RANGE"].split())
    if sorted(maps) != [0, 1]:
        failures.add("macros", f"maps found: {sorted(maps)}, expected 0 and 1")
    for index, (name, box) in maps.items():
        if ORIENTATIONS.get(box[5]) != "R0":
            failures.add("orientation", f"map {index} is {ORIENTATIONS.get(box[5], box[5])}, not R0")
        offset = box[1] - core[0]
        if not low - 1e-3 <= offset <= high + 1e-3:
            failures.add("macros", f"map {index} stands {offset:.2f} um from the west edge, outside {low} to {high}")
        if north and box[3] > min(b[1] for b in north) + 1e-3:
            failures.add("macros", f"the north bank row does not start east of map {index}")
    return boxes


def check_keepouts(settings, sizes, layout, boxes, failures):
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    zones = [(name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for name, (_, x0, y0, x1, y1, _) in boxes.items()]
    intruders = defaultdict(list)
    unplaced = []
    for name, (master, x, y, _) in layout["components"].items():
        if name in boxes:
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes.get(master, (0, 0))
        for zone, z0, w0, z1, w1 in zones:
            if x < z1 - 1e-3 and z0 < x + width - 1e-3 and y < w1 - 1e-3 and w0 < y + height - 1e-3:
                intruders[zone].append(name)
    for zone, names in intruders.items():
        failures.add("keepouts", f"{len(names)} cells in the halo of {zone}, such as {names[0]}")
    if unplaced:
        failures.add("keepouts", f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")
    for x0, y0, x1, site in layout["rows"]:
        for zone, z0, w0, z1, w1 in zones:
            if x0 < z1 - 1e-3 and z0 < x1 - 1e-3 and y0 < w1 - 1e-3 and w0 < y0 + sizes[site][1] - 1e-3:
                failures.add("keepouts", f"a row at ({x0:.3f} {y0:.3f}) enters the halo of {zone}")
                break


def pin_order(path, pins):
    edges = defaultdict(list)
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["edge", "group", "port", "bits"]:
            raise ValueError(f"{path}: unexpected columns {header}")
        for line in file:
            if not line.strip():
                continue
            edge, group, names, bits = line.rstrip("\n").split("\t")
            columns = []
            for name in names.split():
                if bits == "-":
                    columns.append([name])
                elif bits == "*":
                    indexes = sorted(int(m.group(1)) for p in pins for m in [re.match(rf"^{name}\[(\d+)\]$", p)] if m)
                    columns.append([f"{name}[{index}]" for index in indexes])
                else:
                    low, high = (int(value) for value in bits.split("-"))
                    columns.append([f"{name}[{index}]" for index in range(low, high + 1)])
            for bit in range(len(columns[0])):
                for column in columns:
                    edges[edge].append(column[bit])
    return edges


def check_pins(settings, pin_order_path, layout, failures):
    die = layout["die"]
    pins = layout["pins"]
    edges = pin_order(pin_order_path, pins)
    listed = [port for ports in edges.values() for port in ports]
    for port in sorted(set(pins) - set(listed)):
        failures.add("pins", f"{port} is not in the pin order")
    for port in sorted(set(listed) - set(pins)):
        failures.add("pins", f"{port} of the pin order is not a port")
    for edge, ports in edges.items():
        last = None
        for port in ports:
            shape = pins.get(port)
            if shape is None:
                if port in pins:
                    failures.add("pins", f"{port} is not placed")
                continue
            layer, x0, y0, x1, y1 = shape
            if edge == "west":
                on_edge, position, expected = abs(x0 - die[0]) < 1e-3, -(y0 + y1) / 2, settings["IO_PLACER_H"]
            elif edge == "south":
                on_edge, position, expected = abs(y0 - die[1]) < 1e-3, (x0 + x1) / 2, settings["IO_PLACER_V"]
            else:
                failures.add("pins", f"unknown edge {edge}")
                break
            if not on_edge:
                failures.add("pins", f"{port} is not on the {edge} edge")
            if layer != expected:
                failures.add("pins", f"{port} is on {layer}, not {expected}")
            if last is not None and position <= last[1]:
                failures.add("pins", f"{port} is out of order after {last[0]} on the {edge} edge")
            last = (port, position)
    if edges.get("west") and edges["west"][-1] != "clk":
        failures.add("pins", "clk is not the southernmost pin of the west edge")


def check_layers(settings, layout, failures):
    def number(layer):
        return int(layer.lstrip("M"))
    low, high = number(settings["MIN_ROUTING_LAYER"]), number(settings["MAX_ROUTING_LAYER"])
    if not 1 <= low <= high <= 7 or number(settings["MIN_CLK_ROUTING_LAYER"]) < low:
        failures.add("layers", f"signal layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} leave M1 to M7")
    for layer in (settings["IO_PLACER_H"], settings["IO_PLACER_V"]):
        if number(layer) > 7:
            failures.add("layers", f"pins on {layer}")
    for port, shape in layout["pins"].items():
        if shape and number(shape[0]) > 7:
            failures.add("layers", f"port {port} is on {shape[0]}")
    for layer in sorted(layout["signal_layers"]):
        if number(layer) > 7:
            failures.add("layers", f"signal wires on {layer}")
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            if layer not in layout["special"].get(net, set()):
                failures.add("layers", f"{net} has no straps on {layer}")


class Netlist:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.aliases = aliases
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                net = self.net(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name):
        seen = 0
        while name in self.aliases and seen < 100:
            name = self.aliases[name]
            seen += 1
        return name

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.net(self.cells[name][1].get(pin, ""))

    def clock_port(self, net):
        for _ in range(64):
            if net not in self.driver:
                return net
            name, _ = self.driver[net]
            master = self.master(name)
            if master.startswith("ICG"):
                net = self.pin(name, "CLK")
            elif PASS_THROUGH.match(master):
                net = self.pin(name, "A")
            else:
                return None
        return None

    def captures_across(self, flop, domain):
        queue = [self.pin(flop, "D")]
        seen = set()
        while queue and len(seen) < 5000:
            net = queue.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name in seen:
                continue
            seen.add(name)
            master, pins = self.cells[name]
            if SEQUENTIAL.match(master):
                if "CLK" in pins and self.clock_port(self.pin(name, "CLK")) != domain:
                    return True
                continue
            queue.extend(self.net(value) for pin, value in pins.items() if pin not in OUTPUT_PINS)
        return False

    def next_in_chain(self, net):
        """The scan flops and scan outputs that a net reaches through buffers and scan_en gates, and
        whether the way passed such a gate."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, gated = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.match(r"^scan_out\[\d+\]$", net):
                found.append(("port", net, gated))
            for name, pin in self.loads[net]:
                master = self.master(name)
                if pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", name, gated))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    queue.append((self.pin(name, "Y"), gated))
                elif master.startswith("AND2") and pin in ("A", "B"):
                    if self.clock_port(self.pin(name, "B" if pin == "A" else "A")) == "scan_en":
                        queue.append((self.pin(name, "Y"), True))
        return found


def check_chains(settings, netlist_path, failures):
    netlist = Netlist(*read_netlist(netlist_path))
    limit = int(settings["SCAN_MAX_LENGTH"])
    flops = {name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")}
    chained = {}
    ports = sorted({int(m.group(1)) for name, (_, pins) in netlist.cells.items() for net in pins.values()
                    for m in [re.match(r"^scan_in\[(\d+)\]$", netlist.net(net))] if m})
    if not ports:
        failures.add("chains", "no scan_in port reaches a cell")
    for index in ports:
        net = f"scan_in[{index}]"
        order = []
        end = None
        while True:
            found = netlist.next_in_chain(net)
            if len(found) != 1:
                failures.add("chains", f"chain {index} forks or stops after {len(order)} flops ({found[:3]})")
                break
            kind, target, gated = found[0]
            if not gated and (not order or kind == "port"):
                failures.add("chains", f"chain {index} has no scan_en gate at its {'tail' if order else 'head'}")
            if kind == "port":
                end = target
                break
            if target in chained:
                failures.add("chains", f"{target} is in chains {chained[target]} and {index}")
                break
            chained[target] = index
            order.append(target)
            net = netlist.pin(target, "QN")
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            failures.add("chains", f"chain {index} ends at {end}")
        domains = {netlist.clock_port(netlist.pin(flop, "CLK")) for flop in order}
        print(f"chain {index}: {len(order)} flops on {', '.join(sorted(str(d) for d in domains))}")
        if len(order) > limit:
            failures.add("chains", f"chain {index} holds {len(order)} flops, over {limit}")
        if len(domains) != 1 or None in domains:
            failures.add("chains", f"chain {index} mixes clock domains {sorted(str(d) for d in domains)}")
        if order and netlist.captures_across(order[-1], next(iter(domains))):
            failures.add("chains", f"chain {index} ends on {order[-1]}, the first stage of a synchronizer")
    for flop in sorted(flops - set(chained))[:5]:
        failures.add("chains", f"{flop} is in no chain")
    for name, (master, _) in netlist.cells.items():
        if master.startswith("DFF") and not master.startswith("DFFASRHQN"):
            failures.add("chains", f"{name} ({master}) is not a scan flop")
    for flop in flops:
        net = netlist.pin(flop, "SE")
        if netlist.clock_port(net) != "scan_en":
            failures.add("chains", f"the scan enable of {flop} does not come from scan_en through buffers")
            break


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings, later files overriding earlier")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--netlist", required=True, help="netlist of the same placed stage")
    arguments = parser.parse_args()

    failures = Failures()
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    core = check_utilization(settings, sizes, floorplan, failures)
    if core:
        boxes = check_macros(settings, sizes, placed, core, failures)
        check_keepouts(settings, sizes, placed, boxes, failures)
    check_pins(settings, arguments.pin_order, placed, failures)
    check_layers(settings, placed, failures)
    check_chains(settings, arguments.netlist, failures)

    checks = ["utilization", "macros", "orientation", "keepouts", "pins", "layers", "chains"]
    failed = {check for check, _ in failures.items}
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
