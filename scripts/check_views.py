#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import Check, unescape

# PORT BUDGETS
# The groups and budgets of constraints/func.sdc, applied at the wrapper's ports: patterns, the clock that
# the budget counts from, the delay in ps for input and output alike, and the output load in fF.
GROUPS = [
    ("mesh", ["req0_*", "req1_*", "dec0_*", "dec1_*", "crd_*", "rcl_*"], "clk", 400.0, 4.0),
    ("bus", ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hresetn",
             "hreadyout", "hresp", "hrdata*"], "hclk", 1250.0, 10.0),
    ("test", ["scan_en", "test_mode", "scan_in*", "scan_out*"], "clk", 1250.0, 10.0),
]
CLOCKS = {"clk": (1000.0, 30.0, 8.0), "hclk": (2500.0, 75.0, 8.0)}   # period, setup and hold uncertainty
DRIVER = "BUFx4_ASAP7_75t_L"
RESET = "rst_n"
RESET_BOUND = 1000.0
CASES = {"scan_en": 0, "test_mode": 0}

# The wrapper stands for the chip, whose constraints derate every cell and net by the 5% of
# constraints/snc_router.sdc, early and late. Those derates scale the model's delay arcs (clock to output)
# and leave its check arcs alone, which the model already holds with the block's own derates.
DERATES = {"early": 0.95, "late": 1.05}

# An unconstrained port reads back from the timer as a slack of about 1e30.
UNTIMED = 1e29

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def group_of(port):
    base = port.split("[")[0]
    for name, patterns, _, _, _ in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return "reset" if port == RESET else "other"


# KIT LEF
# Layer kinds and widths, the layers of each via, and the layers and size of each cell.
def read_kit_lef(paths):
    layers, vias, masters = {}, {}, {}
    for path in paths:
        block = None
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if not line[0].isspace():
                if words[0] == "LAYER" and len(words) > 1:
                    block = ("layer", words[1])
                    layers[words[1]] = {"type": None, "width": 0.0}
                elif words[0] == "VIA" and len(words) > 1:
                    block = ("via", words[1])
                    vias[words[1]] = set()
                elif words[0] == "MACRO" and len(words) > 1:
                    block = ("macro", words[1])
                    macro = masters[words[1]] = {"size": None, "layers": set()}
                elif words[0] == "END":
                    block = None
                continue
            if block is None:
                continue
            kind, name = block
            if kind == "layer" and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif kind == "layer" and words[0] == "WIDTH" and not layers[name]["width"]:
                layers[name]["width"] = float(words[1])
            elif kind == "via" and words[0] == "LAYER":
                vias[name].add(words[1])
            elif kind == "macro" and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif kind == "macro" and words[0] == "LAYER":
                macro["layers"].add(words[1])
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise ValueError("the kit LEF files define no routing layer")
    return layers, vias, masters


# ABSTRACT
# Every line of the abstract must be understood: an unknown statement stops the check.
def read_abstract(path, scale):
    def number(text):
        return round(float(text) * scale)

    abstract = {"name": None, "class": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": defaultdict(list)}
    stack = []
    pin = None
    layer = None
    for index, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.replace(";", " ; ").split()
        head = words[0]
        where = stack[-1] if stack else None
        try:
            if where is None and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if where is None and head == "UNITS":
                stack.append("UNITS")
            elif where == "UNITS" and head == "DATABASE":
                continue
            elif where == "UNITS" and words[:2] == ["END", "UNITS"]:
                stack.pop()
            elif where is None and head == "MACRO":
                abstract["name"] = words[1]
                stack.append("MACRO")
            elif where is None and words == ["END", "LIBRARY"]:
                continue
            elif where == "MACRO" and head in ("FOREIGN", "SYMMETRY", "SITE"):
                continue
            elif where == "MACRO" and head == "CLASS":
                abstract["class"] = words[1]
            elif where == "MACRO" and head == "ORIGIN":
                abstract["origin"] = (number(words[1]), number(words[2]))
            elif where == "MACRO" and head == "SIZE" and words[2] == "BY":
                abstract["size"] = (number(words[1]), number(words[3]))
            elif where == "MACRO" and head == "PIN":
                pin = abstract["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                stack.append("PIN")
            elif where == "PIN" and head == "DIRECTION":
                pin["direction"] = words[1]
            elif where == "PIN" and head == "USE":
                pin["use"] = words[1]
            elif where == "PIN" and head == "SHAPE":
                continue
            elif where == "PIN" and head == "PORT":
                stack.append("PORT")
            elif where in ("PORT", "OBS") and head == "LAYER":
                layer = words[1]
            elif where in ("PORT", "OBS") and head == "RECT" and layer:
                values = [number(value) for value in words[1:5]]
                box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                       max(values[1], values[3]))
                if where == "PORT":
                    pin["shapes"].append((layer, box))
                else:
                    abstract["obstructions"][layer].append(box)
            elif where in ("PORT", "OBS") and words == ["END"]:
                stack.pop()
                layer = None
            elif where == "PIN" and head == "END":
                stack.pop()
                pin = None
            elif where == "MACRO" and head == "OBS":
                stack.append("OBS")
            elif where == "MACRO" and head == "END" and words[1] == abstract["name"]:
                stack.pop()
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ValueError(f"{path}:{index}: cannot read '{line.strip()}'")
    if abstract["name"] is None or abstract["size"] is None or stack:
        raise ValueError(f"{path}: no complete MACRO with a SIZE")
    return abstract


# ROUTED DEF
def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no {name} section")
    return match.group(1)


def read_layout(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    layout = {"scale": int(units.group(1)), "die": tuple(int(value) for value in die.groups()), "pins": {}}

    for statement in def_section(text, "PINS", path).split(";")[:-1]:
        parts = [part.split() for part in statement.split("+")]
        if not parts[0] or parts[0][0] != "-" or len(parts[0]) != 2:
            raise ValueError(f"{path}: cannot read pin '{statement.strip()[:80]}'")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        for words in parts[1:]:
            if not words:
                raise ValueError(f"{path}: cannot read pin '{statement.strip()[:80]}'")
            if words[0] in ("NET", "SPECIAL"):
                continue
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "PORT":
                ports.append({"shapes": [], "place": None})
            elif words[0] == "LAYER" and len(words) == 10:
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["shapes"].append((words[1], [int(words[index]) for index in (3, 4, 7, 8)]))
            elif words[0] in ("PLACED", "FIXED", "COVER") and len(words) == 6:
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (int(words[2]), int(words[3]), words[5])
            else:
                raise ValueError(f"{path}: cannot read pin '{statement.strip()[:80]}'")
        for port in ports:
            if port["place"] is None or port["place"][2] not in ORIENTATIONS:
                raise ValueError(f"pin {parts[0][1]} has a port without a placement")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        layout["pins"][unescape(parts[0][1])] = pin

    layout["components"] = []
    for statement in def_section(text, "COMPONENTS", path).split(";")[:-1]:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: cannot read component '{statement.strip()[:80]}'")
        if place:
            layout["components"].append((words[2], int(place.group(2)), int(place.group(3)), place.group(4)))

    vias = {}
    for statement in def_section(text, "VIAS", path).split(";")[:-1]:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"{path}: cannot read via '{statement.strip()[:80]}'")
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        vias[words[1]] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", statement))
    layout["vias"] = vias
    layout["wiring"] = [def_section(text, "SPECIALNETS", path), def_section(text, "NETS", path)]
    return layout


# Wire segments and via landings of the routed nets, by layer, as boxes in DEF units.
ONE_WORD = {"USE", "SHAPE", "SOURCE", "WEIGHT", "MASK", "STYLE", "TAPERRULE", "NONDEFAULTRULE", "PATTERN"}


def wiring_shapes(layout, layers, kit_vias, path):
    shapes = defaultdict(list)
    half = {name: round(layer["width"] * layout["scale"] / 2) for name, layer in layers.items()}
    for special, section in enumerate(layout["wiring"]):
        special = special == 0
        for statement in section.split(";")[:-1]:
            body = statement.split("+", 1)
            if not body[0].split() or body[0].split()[0] != "-":
                raise ValueError(f"{path}: cannot read net '{statement.strip()[:80]}'")
            if len(body) == 1:
                continue
            words = body[1].replace("(", " ( ").replace(")", " ) ").split()
            index = 0
            layer = None
            point = None
            width = 0
            while index < len(words):
                word = words[index]
                if word == "+":
                    index += 1
                    continue
                if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD"):
                    if word == "SHIELD":
                        index += 1
                    layer = words[index + 1]
                    index += 2
                    point = None
                    if special:
                        width = round(int(words[index]) / 2)
                        index += 1
                    else:
                        width = half.get(layer, 0)
                elif word in ONE_WORD:
                    index += 2
                elif word == "TAPER":
                    index += 1
                elif word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3) or layer is None:
                        raise ValueError(f"{path}: cannot read the wiring '{' '.join(words[index:end + 1])}'")
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    # Special wires end flush with their points, regular ones half a width beyond.
                    if point is not None:
                        along = 0 if special else width
                        across_x = width if x == point[0] else along
                        across_y = width if y == point[1] else along
                        shapes[layer].append((min(point[0], x) - across_x, min(point[1], y) - across_y,
                                              max(point[0], x) + across_x, max(point[1], y) + across_y))
                    point = (x, y)
                    index = end + 1
                elif word == "RECT" and point is not None:
                    x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                    shapes[layer].append((point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                    index += 7
                elif word == "VIRTUAL":
                    index += 5
                elif point is not None and (word in layout["vias"] or word in kit_vias):
                    for via_layer in layout["vias"].get(word) or kit_vias[word]:
                        shapes[via_layer].append((point[0], point[1], point[0], point[1]))
                    index += 1
                else:
                    raise ValueError(f"{path}: cannot read the wiring word '{word}' in '{statement.strip()[:80]}'")
    return shapes


# A box is covered when the rectangles, taken together, leave no part of it open.
def covered(box, rectangles):
    for rectangle in rectangles:
        if rectangle[0] <= box[0] and rectangle[1] <= box[1] and rectangle[2] >= box[2] and rectangle[3] >= box[3]:
            return True
    pieces = [box]
    for rectangle in rectangles:
        left = []
        for x0, y0, x1, y1 in pieces:
            if rectangle[0] >= x1 or rectangle[2] <= x0 or rectangle[1] >= y1 or rectangle[3] <= y0:
                left.append((x0, y0, x1, y1))
                continue
            if x0 < rectangle[0]:
                left.append((x0, y0, rectangle[0], y1))
            if rectangle[2] < x1:
                left.append((rectangle[2], y0, x1, y1))
            middle = (max(x0, rectangle[0]), min(x1, rectangle[2]))
            if y0 < rectangle[1]:
                left.append((middle[0], y0, middle[1], rectangle[1]))
            if rectangle[3] < y1:
                left.append((middle[0], rectangle[3], middle[1], y1))
        pieces = [piece for piece in left if piece[0] < piece[2] or piece[1] < piece[3]]
        if not pieces:
            return True
    return False


def check_abstract(check, abstract, layout, layers, kit_vias, masters, def_path, top):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    scale = layout["scale"]
    if abstract["name"] != top or abstract["class"] != "BLOCK":
        check.miss(f"the abstract is {abstract['name']} of class {abstract['class']}, not the BLOCK {top}")
    if abstract["size"] != (width, height) or abstract["origin"] != (-die[0], -die[1]):
        check.miss(f"the abstract is {abstract['size'][0] / scale} x {abstract['size'][1] / scale} um at origin "
                   f"{abstract['origin']}, the die {width / scale} x {height / scale} um from {die[:2]}")

    # Pins
    lef_pins, def_pins = abstract["pins"], layout["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        check.miss(f"port {name} of the DEF is missing in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        check.miss(f"pin {name} of the abstract is no port of the DEF")
    matched = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef, routed = lef_pins[name], def_pins[name]
        if lef["direction"] != routed["direction"] or lef["use"] != routed["use"]:
            check.miss(f"pin {name} is {lef['direction']} {lef['use']} in the abstract, "
                       f"{routed['direction']} {routed['use']} in the DEF")
            continue
        shifted = sorted((layer, (x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]))
                         for layer, (x0, y0, x1, y1) in routed["shapes"])
        if sorted(lef["shapes"]) != shifted:
            lef_text = ", ".join(f"{layer} {[value / scale for value in box]}" for layer, box in sorted(lef["shapes"])[:3])
            def_text = ", ".join(f"{layer} {[value / scale for value in box]}" for layer, box in shifted[:3])
            check.miss(f"pin {name} has the shapes {lef_text} in the abstract, {def_text} in the DEF")
            continue
        matched += 1
    print(f"abstract: {matched} of {len(def_pins)} DEF ports agree in direction, use, layer and shape")

    # Obstructions
    used = wiring_shapes(layout, layers, kit_vias, def_path)
    for master, x, y, orientation in layout["components"]:
        cell = masters.get(master)
        if cell is None or cell["size"] is None:
            check.miss(f"component master {master} has no kit LEF")
            continue
        w, h = (round(value * scale) for value in cell["size"])
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        for layer in cell["layers"]:
            used[layer].append((x, y, x + w, y + h))
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    for layer in sorted(routing, key=lambda name: routing.index(name)):
        boxes = used.get(layer)
        if not boxes:
            continue
        blocked = [(x0 + die[0], y0 + die[1], x1 + die[0], y1 + die[1]) for x0, y0, x1, y1 in
                   abstract["obstructions"].get(layer, [])]
        blocked += [box for pin in def_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        open_boxes = [box for box in boxes if not covered(box, blocked)]
        if open_boxes:
            box = open_boxes[0]
            check.miss(f"{len(open_boxes)} of {len(boxes)} shapes on {layer} lie outside the abstract's obstructions, "
                       f"such as {[value / scale for value in box]}")
        else:
            print(f"abstract: {layer} obstructed over all {len(boxes)} shapes of the layout")
    for layer in sorted(abstract["obstructions"]):
        if layer not in layers:
            check.miss(f"the abstract obstructs {layer}, which the kit does not define")


# LIBERTY PINS
def liberty_pins(path):
    pins = {}
    stack = []
    for index, line in enumerate(open(path), 1):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and stack and stack[-1][0] == "pin":
            pins[stack[-1][1]] = direction.group(1)
        for _ in range(line.count("{")):
            stack.append((group.group(1), group.group(2)) if group else ("", ""))
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError(f"{path}:{index}: a brace closes no group")
            stack.pop()
    if stack:
        raise ValueError(f"{path}: a group is not closed")
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


# TIMING SESSIONS
FLAT = """\
set_thread_count {threads}
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_def {layout}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
puts "BEGIN"

# REFERENCE REGISTERS
foreach key [lsort [array names ::clock_arrival::chosen]] {{
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    puts "REFERENCE $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}
foreach name {{{view_pins}}} {{
    set pin [get_pins $name]
    puts "VIEWPIN [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}

# PORTS
# A port whose net reaches no cell (the unused AHB-Lite inputs) has no path, though the timer reads its own
# arrival back as a slack.
foreach port [concat [all_inputs] [all_outputs]] {{
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {{![llength [$net getITerms]]}} {{
        puts "PORT [get_full_name $port] [get_property $port direction] INF INF"
        continue
    }}
    puts "PORT [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}}
puts "END"
"""

WRAPPER = """\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
puts "BEGIN"
read_liberty {model}
read_verilog {verilog}
link_design {top}_wrapper

# CLOCKS
# The budgets count from virtual clocks that arrive when the flat layout's reference register is clocked,
# late for setup and early for hold, as the flat timing reads a reference pin.
{clocks}
set_propagated_clock [get_clocks {{clk hclk}}]
{cases}

# DERATES
{derates}

# PORTS
set_driving_cell -lib_cell {driver} -pin Y [all_inputs]
{ports}
set_max_delay {reset_bound} -ignore_clock_latency -from [get_ports {reset}]
set_false_path -hold -from [get_ports {reset}]

foreach port [concat [all_inputs] [all_outputs]] {{
    puts "PORT [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}}
puts "END"
"""


def run_session(program, script, log, timeout):
    try:
        with open(log, "w") as output:
            command = [program, "-no_splash", "-exit", str(script)]
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"timed out after {timeout} s, see {log}")
    return status, log.read_text().splitlines()


def read_session(status, lines, log, strict):
    ports, references, view_pins = {}, {}, {}
    begun = ended = False
    for line in lines:
        words = line.split()
        if words[:1] == ["BEGIN"]:
            begun = True
        elif not begun:
            continue
        elif words[:1] == ["PORT"] and len(words) == 5:
            setup, hold = (float(value) if value not in ("INF", "-INF", "") else math.inf for value in words[3:5])
            ports[words[1]] = (words[2], None if abs(setup) > UNTIMED else setup, None if abs(hold) > UNTIMED else hold)
        elif words[:1] == ["REFERENCE"] and len(words) == 5:
            references[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif words[:1] == ["VIEWPIN"] and len(words) == 4:
            view_pins[words[1]] = (float(words[2]), float(words[3]))
        elif words[:1] == ["END"]:
            ended = True
        elif strict and re.search(r"warning|error", line, re.I):
            raise RuntimeError(f"the session says '{line.strip()}', see {log}")
        elif words[:1] in (["PORT"], ["REFERENCE"], ["VIEWPIN"]):
            raise RuntimeError(f"cannot read '{line.strip()}' in {log}")
    if status != 0 or not ended:
        raise RuntimeError(f"the session stopped (exit {status}), see {log}")
    return ports, references, view_pins


def wrapper_verilog(ports, model_pins, top):
    buses = defaultdict(dict)
    for name, (direction, _, _) in ports.items():
        if direction not in ("input", "output"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base][bit] = direction
    declarations, connections = [], []
    for base, bits in sorted(buses.items()):
        direction = next(iter(bits.values()))
        if None in bits:
            declarations.append(f"  {direction} {base};")
            names = [base]
        else:
            declarations.append(f"  {direction} [{max(bits)}:{min(bits)}] {base};")
            names = [f"{base}[{bit}]" for bit in bits]
        if all(name in model_pins for name in names):
            connections.append(f"    .{base}({base})")
    header = ", ".join(sorted(buses))
    return (f"module {top}_wrapper ({header});\n" + "\n".join(declarations) +
            f"\n  {top} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def wrapper_constraints(references):
    clocks = []
    for clock, (period, setup, hold) in CLOCKS.items():
        _, late, early = references[clock]
        clocks += [f"create_clock -name {clock} -period {period} [get_ports {clock}]",
                   f"create_clock -name {clock}_late -period {period}",
                   f"set_clock_latency {late} [get_clocks {clock}_late]",
                   f"create_clock -name {clock}_early -period {period}",
                   f"set_clock_latency {early} [get_clocks {clock}_early]"]
        for name in (clock, f"{clock}_late", f"{clock}_early"):
            clocks += [f"set_clock_uncertainty -setup {setup} [get_clocks {name}]",
                       f"set_clock_uncertainty -hold {hold} [get_clocks {name}]"]
    cases = "\n".join(f"set_case_analysis {value} [get_ports {port}]" for port, value in CASES.items())
    derates = "\n".join(f"set_timing_derate -{side} {factor} -{kind}" for side, factor in DERATES.items()
                        for kind in ("cell_delay", "net_delay"))
    ports = []
    for name, patterns, clock, budget, load in GROUPS:
        pattern = " ".join(patterns)
        inputs = f'[get_ports -filter "direction == input" {{{pattern}}}]'
        outputs = f'[get_ports -filter "direction == output" {{{pattern}}}]'
        ports += [f"# {name}",
                  f"set_input_delay -clock {clock}_late -max {budget} {inputs}",
                  f"set_input_delay -clock {clock}_early -min 0 -add_delay {inputs}",
                  f"set_output_delay -clock {clock}_late -max {budget} {outputs}",
                  f"set_output_delay -clock {clock}_early -min 0 -add_delay {outputs}",
                  f"set_load {load} {outputs}"]
    return "\n".join(clocks), cases, derates, "\n".join(ports)


def view_reference_pins(path):
    found = set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", open(path).read()))
    if not found:
        raise ValueError(f"{path}: no port budget names a reference register")
    return sorted(found)


def time_corner(arguments, corner, model, spef, libraries, view_pins, folder):
    lefs = " ".join(arguments.kit_lef)
    flat_script = folder / f"flat_{corner}.tcl"
    flat_script.write_text(FLAT.format(threads=arguments.threads, lefs=lefs, libraries=" ".join(libraries),
                                       layout=Path(arguments.layout).resolve(), spef=Path(spef).resolve(),
                                       sdc=Path(arguments.sdc).resolve(),
                                       view_pins=" ".join("{" + pin + "}" for pin in view_pins)))
    status, lines = run_session(arguments.openroad, flat_script, folder / f"flat_{corner}.log", arguments.timeout)
    flat, references, view_arrivals = read_session(status, lines, folder / f"flat_{corner}.log", strict=False)
    for clock in CLOCKS:
        if clock not in references:
            raise RuntimeError(f"the flat timing names no reference register for {clock}")

    model_pins = liberty_pins(model)
    verilog = folder / f"wrapper_{corner}.v"
    verilog.write_text(wrapper_verilog(flat, model_pins, arguments.top))
    clocks, cases, derates, ports = wrapper_constraints(references)
    wrapper_script = folder / f"wrapper_{corner}.tcl"
    wrapper_script.write_text(WRAPPER.format(top=arguments.top, libraries=" ".join(libraries), model=Path(model).resolve(),
                                             verilog=verilog.resolve(), clocks=clocks, cases=cases,
                                             derates=derates, driver=DRIVER, ports=ports, reset=RESET,
                                             reset_bound=RESET_BOUND))
    status, lines = run_session(arguments.sta, wrapper_script, folder / f"wrapper_{corner}.log", arguments.timeout)
    wrapped, _, _ = read_session(status, lines, folder / f"wrapper_{corner}.log", strict=True)
    return flat, wrapped, references, view_arrivals, model_pins


def compare_corner(check, arguments, corner, flat, wrapped, references, view_arrivals, model_pins, layout_ports):
    for clock in CLOCKS:
        pin, late, early = references[clock]
        print(f"{corner}: {clock} budgets count from {pin}, clocked at {early:.1f} to {late:.1f} ps")
    for pin, (late, early) in view_arrivals.items():
        nearest = min(abs(late - references[clock][1]) for clock in CLOCKS)
        print(f"{corner}: the constraints view counts from {pin}, clocked at {early:.1f} to {late:.1f} ps, "
              f"{nearest:.1f} ps from the flat timing's register")
        if nearest > arguments.bar_ps:
            check.miss(f"{corner}: the constraints view's register {pin} is clocked {nearest:.1f} ps away from the "
                       f"register that the flat timing picks, over {arguments.bar_ps} ps")

    signal_ports = {name for name, pin in layout_ports.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal_ports - set(model_pins)):
        check.miss(f"{corner}: port {name} of the DEF is missing in the Liberty model")
    for name in sorted(set(model_pins) - set(layout_ports)):
        check.miss(f"{corner}: pin {name} of the Liberty model is no port of the DEF")
    for name in sorted(signal_ports - set(flat)):
        check.miss(f"{corner}: port {name} is missing in the flat timing")

    groups = defaultdict(lambda: {"ports": 0, "timed": 0, "setup": (0.0, None), "hold": (0.0, None),
                                  "flat": math.inf, "model": math.inf})
    worst = (0.0, None)
    compared = 0
    untimed = set()
    for name in sorted(signal_ports & set(model_pins) & set(flat)):
        if name in CLOCKS:
            continue
        # The reset has a crossing bound rather than a budget, which the model does not keep, so its slack
        # is shown and not held to the bar.
        if name == RESET:
            slacks = [flat[name][1], wrapped.get(name, (None, None))[1]]
            flat_text, model_text = ("untimed" if slack is None else f"{slack:.1f} ps" for slack in slacks)
            print(f"{corner}: {name} is bounded to {RESET_BOUND:.0f} ps as a crossing, setup slack {flat_text} flat "
                  f"and {model_text} by the model, not compared")
            continue
        if name not in wrapped:
            check.miss(f"{corner}: port {name} is missing in the wrapper's timing")
            continue
        group = groups[group_of(name)]
        group["ports"] += 1
        compared += 1
        for index, side in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[name][index], wrapped[name][index]
            if flat_slack is None and model_slack is None:
                untimed.add(name)
                continue
            if flat_slack is None or model_slack is None:
                check.miss(f"{corner}: {side} of port {name} is timed only in the "
                           f"{'flat layout' if model_slack is None else 'Liberty model'}")
                continue
            group["timed"] += 1
            gap = model_slack - flat_slack
            if abs(gap) > abs(group[side][0]):
                group[side] = (gap, name)
            if abs(gap) > abs(worst[0]):
                worst = (gap, f"{side} of {name}")
            if side == "setup":
                group["flat"] = min(group["flat"], flat_slack)
                group["model"] = min(group["model"], model_slack)
            if abs(gap) > arguments.bar_ps:
                check.miss(f"{corner}: {side} slack of port {name} is {model_slack:.1f} ps by the model and "
                           f"{flat_slack:.1f} ps flat, {gap:+.1f} ps apart")

    print(f"{corner}: model slack less flat slack, by port group (the largest gap of each, in ps)")
    print(f"  {'group':<7}{'ports':>6}{'timed':>7}{'setup gap':>11}{'hold gap':>10}  {'worst setup, flat and model'}")
    for name in ("mesh", "bus", "test", "other"):
        if name not in groups:
            continue
        group = groups[name]
        print(f"  {name:<7}{group['ports']:>6}{group['timed']:>7}{group['setup'][0]:>+11.1f}{group['hold'][0]:>+10.1f}"
              f"  {group['flat']:.1f} {group['model']:.1f}")
    if untimed:
        print(f"{corner}: {len(untimed)} ports have a side that neither timing checks, such as "
              f"{', '.join(sorted(untimed)[:8])}")
    print(f"{corner}: {compared} ports compared, largest gap {worst[0]:+.1f} ps ({worst[1]})")
    check.figure(f"views_ports_{corner}", compared)
    check.figure(f"views_gap_ps_{corner}", abs(worst[0]))
    if not compared:
        check.miss(f"{corner}: no port was compared")


def main():
    parser = argparse.ArgumentParser(description="The hand-off abstract and timing models against the routed layout.")
    parser.add_argument("--top", default="snc_router", help="the block's module and abstract")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("CORNER", "LIBERTY", "SPEF"),
                        help="a corner's timing model and the parasitics it was written from")
    parser.add_argument("--libraries", nargs="+", action="append", required=True, metavar=("CORNER", "LIBERTY"),
                        help="the corner's name and its cell and macro Liberty files")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--sdc", required=True, help="constraints of the flat timing")
    parser.add_argument("--view-sdc", help="constraints view whose reference registers are checked")
    parser.add_argument("--bar-ps", type=float, default=5.0, help="largest gap between model and flat slack")
    parser.add_argument("--work", default="build/snc_router/views_check")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2, help="for each corner's flat timing")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    check = Check("check_views")
    corners = {corner: (model, spef) for corner, model, spef in arguments.model}
    libraries = {entry[0]: entry[1:] for entry in arguments.libraries}
    files = [arguments.layout, arguments.lef, arguments.sdc] + arguments.kit_lef + \
        [path for model, spef in corners.values() for path in (model, spef)] + \
        [path for corner in corners for path in libraries.get(corner, [])] + \
        ([arguments.view_sdc] if arguments.view_sdc else [])
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        check.abort(f"missing {missing[0]}")
    for corner in corners:
        if not libraries.get(corner):
            check.abort(f"no Liberty files for the {corner} corner")

    try:
        layers, kit_vias, masters = read_kit_lef(arguments.kit_lef)
        layout = read_layout(arguments.layout)
        abstract = read_abstract(arguments.lef, layout["scale"])
        for model, _ in corners.values():
            liberty_pins(model)
        view_pins = view_reference_pins(arguments.view_sdc) if arguments.view_sdc else []
    except (OSError, ValueError) as error:
        check.abort(str(error))

    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        runs = {corner: pool.submit(time_corner, arguments, corner, model, spef, libraries[corner], view_pins, folder)
                for corner, (model, spef) in corners.items()}
        try:
            check_abstract(check, abstract, layout, layers, kit_vias, masters, arguments.layout, arguments.top)
        except ValueError as error:
            check.abort(str(error))
        results = {}
        for corner, run in runs.items():
            try:
                results[corner] = run.result()
            except (OSError, RuntimeError, ValueError) as error:
                check.abort(f"{corner}: {error}")
    for corner, result in results.items():
        compare_corner(check, arguments, corner, *result, layout["pins"])
    check.finish()


if __name__ == "__main__":
    main()
