#!/usr/bin/env python3
import argparse
import math
import re
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

from layout_files import Check, read_lef
from power_ratios import MIN_ANNOTATED_PCT, add_session_arguments, netlist_pins, run_loads

CLASSES = ("clock", "registers", "logic", "leakage")
CLASS_TITLES = {"clock": "clock network", "registers": "registers", "logic": "logic", "leakage": "leakage"}
CLOCK_TREE = "clock tree"
TOP = "top"

# A cell is on the clock network when every output carries a clock, and a register when it has a register
# clock pin. The second pass stills every other pin of the registers, keeping each duty for the cells'
# state-dependent tables, so that what is left of their internal power is that of the clock pin. The duties
# are all read before the first change, since every read after a change propagates the activity anew.
BREAKDOWN = """\
set scene [sta::cmd_scene]
set registers {}
puts "BREAKDOWN"
foreach instance [get_cells *] {
  set kind logic
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    set kind macro
  } else {
    set outputs 0
    set clock_outputs 0
    set clocked 0
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_register_clock]} {
        set clocked 1
      } elseif {[get_property $pin direction] eq "output"} {
        incr outputs
        if {[llength [get_property $pin clocks]] > 0} {
          incr clock_outputs
        }
      }
    }
    if {$outputs > 0 && $clock_outputs == $outputs} {
      set kind clock
    } elseif {$clocked} {
      set kind register
      lappend registers $instance
    }
  }
  puts "INSTANCE [get_full_name $instance] [get_property $instance ref_name] $kind\\
    [sta::instance_power $instance $scene]"
  if {[get_property $instance is_clock_gate]} {
    foreach pin [get_pins -of_objects $instance] {
      puts "GATE_PIN [get_full_name $instance] [get_property $pin lib_pin_name] [get_property $pin activity]"
    }
  }
}

set stilled {}
foreach instance $registers {
  foreach pin [get_pins -of_objects $instance] {
    if {![get_property $pin is_register_clock]} {
      lappend stilled $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $stilled {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach instance $registers {
  puts "CLOCK_PIN [get_full_name $instance] [lindex [sta::instance_power $instance $scene] 0]"
}
puts "BREAKDOWN END"
"""

NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"
INSTANCE_LINE = re.compile(rf"^INSTANCE (\S+) (\S+) (clock|register|logic|macro) {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")
GATE_LINE = re.compile(rf"^GATE_PIN (\S+) (\w+) {NUMBER} {NUMBER} \w+$")
CLOCK_PIN_LINE = re.compile(rf"^CLOCK_PIN (\S+) {NUMBER}$")


# SESSION OUTPUT

class Instance:
    def __init__(self, cell, kind, internal, switching, leakage, total):
        self.cell = cell
        self.kind = kind
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total
        self.clock_pin = None


def read_breakdown(log):
    text = log.read_text()
    match = re.search(r"^BREAKDOWN\n(.*?)^BREAKDOWN END$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{log}: no breakdown section")
    instances = {}
    gates = defaultdict(dict)
    for line in match.group(1).splitlines():
        instance = INSTANCE_LINE.match(line)
        gate = GATE_LINE.match(line)
        clock_pin = CLOCK_PIN_LINE.match(line)
        if instance:
            values = [float(value) for value in instance.groups()[3:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError(f"{log}: power is not a number in '{line}'")
            instances[instance.group(1).replace("\\", "")] = Instance(*instance.groups()[1:3], *values)
        elif gate:
            gates[gate.group(1).replace("\\", "")][gate.group(2)] = (float(gate.group(3)), float(gate.group(4)))
        elif clock_pin:
            name = clock_pin.group(1).replace("\\", "")
            if name not in instances or instances[name].kind != "register":
                raise ValueError(f"{log}: clock pin power of {name}, which is not a register")
            instances[name].clock_pin = float(clock_pin.group(2))
        else:
            raise ValueError(f"{log}: cannot read '{line[:100]}'")
    if not instances:
        raise ValueError(f"{log}: the breakdown lists no instances")
    for name, instance in instances.items():
        if instance.kind != "register":
            continue
        if instance.clock_pin is None:
            raise ValueError(f"{log}: no clock pin power for register {name}")
        # The duties come back rounded to three places, which can put a still register a hair over.
        if instance.clock_pin > instance.internal * 1.001 + 1e-15:
            raise ValueError(f"{log}: clock pin power of {name} is over its internal power")
        instance.clock_pin = min(instance.clock_pin, instance.internal)
    return instances, gates


# UNITS

def cones(cells, step):
    """The labels that each cell's cone reaches, where step gives a cell's labels and next cells."""
    found = {}
    for start in cells:
        if start in found:
            continue
        found[start] = None
        labels = {start: set()}
        stack = [(start, iter(step(start)))]
        while stack:
            cell, children = stack[-1]
            child = next(children, None)
            if child is None:
                stack.pop()
                found[cell] = frozenset(labels.pop(cell))
                if stack:
                    labels[stack[-1][0]] |= found[cell]
                continue
            label, onward = child
            if label is not None:
                labels[cell].add(label)
            elif onward not in found:
                found[onward] = None
                labels[onward] = set()
                stack.append((onward, iter(step(onward))))
            elif found[onward] is not None:
                labels[cell] |= found[onward]
    return found


def named_unit(name):
    """The unit in an instance name, or None for cells that sit at top level or are traced."""
    if "." not in name:
        return None
    unit = name.split(".")[0]
    if not re.match(r"^(u_\w+|g_\w+\[\d+\])$", unit) or unit.startswith("u_cg_"):
        return None
    return unit


def attribute(pins, masters, kinds, gates):
    """Gives every cell a unit: clock cells by the registers they clock, other cells by the registers
    they feed, or failing that by the registers that feed them."""
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for instance, connections in pins.items():
        if instance not in kinds:
            raise ValueError(f"{instance} is in the netlist but not in the power session")
        master = masters.get(kinds[instance][0])
        if master is None:
            raise ValueError(f"no LEF macro for {instance} ({kinds[instance][0]})")
        for pin, net in connections.items():
            base = pin.split(" [")[0]
            if base in master.outputs or pin.replace(" ", "") in master.outputs:
                drivers[net] = instance
                outputs[instance].append(net)
            else:
                loads[net].append(instance)
                inputs[instance].append(net)

    units = {name: named_unit(name) for name in kinds}
    kind = {name: entry[1] for name, entry in kinds.items()}

    # Clock cells
    def clock_step(cell):
        for net in outputs[cell]:
            for load in loads[net]:
                if kind[load] == "clock" and units[load] is None:
                    yield None, load
                else:
                    yield units[load] or TOP, None

    clock_cells = [cell for cell in kinds if kind[cell] == "clock" and units[cell] is None]
    sinks = cones(clock_cells, clock_step)

    # A gated branch that clocks several units goes to the unit with most of its sinks, so that only the
    # ungated trunk is left shared.
    gated = set()
    stack = [cell for cell in clock_cells if cell in gates]
    while stack:
        cell = stack.pop()
        if cell not in gated:
            gated.add(cell)
            stack.extend(load for _, load in clock_step(cell) if load is not None)
    counts = {}

    def count(cell):
        if cell not in counts:
            counts[cell] = Counter()
            for label, load in clock_step(cell):
                if load is None:
                    counts[cell][label] += 1
                else:
                    counts[cell].update(count(load))
        return counts[cell]

    for cell in gated:
        count(cell)
    for cell in clock_cells:
        if len(sinks[cell]) == 1:
            units[cell] = next(iter(sinks[cell]))
        elif cell in gated and counts[cell]:
            units[cell] = max(sorted(counts[cell]), key=lambda unit: counts[cell][unit])
        else:
            units[cell] = CLOCK_TREE

    # Logic by its fan-out, then by its fan-in
    def forward_step(cell):
        for net in outputs[cell]:
            for load in loads[net]:
                if units[load] is None:
                    yield None, load
                elif units[load] not in (CLOCK_TREE, TOP):
                    yield units[load], None

    def backward_step(cell):
        for net in inputs[cell]:
            driver = drivers.get(net)
            if driver is None:
                continue
            if units[driver] is None:
                yield None, driver
            elif units[driver] not in (CLOCK_TREE, TOP):
                yield units[driver], None

    unplaced = [cell for cell in kinds if units[cell] is None]
    forward = cones(unplaced, forward_step)
    backward = cones([cell for cell in unplaced if len(forward[cell]) != 1], backward_step)
    traced = {"fan-out": 0, "fan-in": 0, "shared": 0}
    for cell in unplaced:
        if len(forward[cell]) == 1:
            units[cell] = next(iter(forward[cell]))
            traced["fan-out"] += 1
        elif len(backward[cell]) == 1:
            units[cell] = next(iter(backward[cell]))
            traced["fan-in"] += 1
        else:
            units[cell] = TOP
            traced["shared"] += 1
    return units, traced


# FIGURES

def classify(instances, units):
    figures = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    for name, instance in instances.items():
        if instance.kind == "macro":
            continue
        row = figures[units[name]]
        row["leakage"] += instance.leakage
        if instance.kind == "clock":
            row["clock"] += instance.internal + instance.switching
        elif instance.kind == "register":
            row["clock"] += instance.clock_pin
            row["registers"] += instance.internal - instance.clock_pin + instance.switching
        else:
            row["logic"] += instance.internal + instance.switching
    return figures


def unit_order(unit):
    rank = {CLOCK_TREE: 1, TOP: 2}.get(unit, 0)
    return rank, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit)]


def microwatts(value):
    return f"{1e6 * value:.1f}"


def read_ratios(path):
    figures = dict(re.findall(r"^FIGURE power_(\w+)_mw (\S+)$", Path(path).read_text(), re.M))
    if not figures:
        raise ValueError(f"{path}: no power figures")
    return {test: float(value) for test, value in figures.items()}


def simple_table(header_groups, columns, rows):
    """A reStructuredText simple table with a spanning first header row."""
    widths = [max(len(str(row[index])) for row in [columns, *rows]) for index in range(len(columns))]
    border = " ".join("=" * width for width in widths)
    spans = []
    index = 0
    for title, span in header_groups:
        width = sum(widths[index:index + span]) + span - 1
        spans.append((title, width))
        index += span
    # A blank first column would make the row a continuation line, and the spans must cover every column.
    spans[0] = (spans[0][0] or "\\", spans[0][1])
    lines = [border,
             " ".join(title.ljust(width) for title, width in spans).rstrip(),
             " ".join("-" * width for _, width in spans),
             " ".join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip(),
             border]
    for row in rows:
        lines.append(" ".join(str(value).rjust(width) if position else str(value).ljust(width)
                              for position, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(border)
    return "\n".join(lines)


def write_document(path, arguments, tests, windows, figures, totals, unit_rows):
    loads = {arguments.idle: "idle", arguments.quarter: "quarter", arguments.full: "full"}
    columns = ["unit"]
    groups = [("", 1)]
    for name in (*CLASSES, "total"):
        groups.append((CLASS_TITLES.get(name, "total"), len(tests)))
        columns.extend(loads[test] for test in tests)
    groups.append(("", 1))
    columns.append("quarter/full")
    rows = []
    for unit in [*unit_rows, "all"]:
        source = totals if unit == "all" else {test: figures[test][unit] for test in tests}
        row = [f"``{unit}``" if unit not in (CLOCK_TREE, TOP, "all") else unit]
        for name in CLASSES:
            row.extend(microwatts(source[test][name]) for test in tests)
        row.extend(microwatts(sum(source[test].values())) for test in tests)
        full = sum(source[arguments.full].values())
        row.append(f"{100 * sum(source[arguments.quarter].values()) / full:.1f}%" if full > 0 else "-")
        rows.append(row)
    run = arguments.run or "not named"
    parasitics = f"with the parasitics of {arguments.spef}" if arguments.spef else "without parasitics"
    runs = ", ".join(f"``{test}`` ({windows[test][1]:.1f} to {windows[test][2]:.1f} ns)" for test in tests)
    opening = textwrap.fill(
        f"The table splits the standard-cell power of {arguments.netlist}, {parasitics}, at the "
        f"{arguments.corner} corner by unit and by class, in microwatts. The activity comes from the netlist "
        f"simulation of the testbench runs {runs}, in their steady windows. The SRAMs are left out, as in the "
        f"power ratios, and the totals equal those of scripts/power_ratios.py on the same netlist.", 110)
    text = f""".. Generated by scripts/power_breakdown.py (make power-breakdown) from the layout of run {run}.

Standard-cell power by unit
===========================

{opening}

- A unit is the top-level instance in a cell's name. Cells that the synthesis or the layout put at top
  level are given the unit of the registers they feed, or failing that of the registers that feed them.
  Cells whose logic reaches several units both ways stay in ``top``.
- Clock buffers and clock gates go to the unit whose registers they clock. Those that clock several units
  form the ``clock tree`` row.
- The clock network class holds the clock buffers and gates and the internal power of every register's
  clock pin. The registers class holds the rest of the registers' internal and switching power, and the
  logic class that of all other cells. Leakage is given for all cells apart.

{simple_table(groups, columns, rows)}
"""
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power by unit and class at each load.")
    add_session_arguments(parser)
    parser.add_argument("--work", default="build/snc_router/targets/power_breakdown")
    parser.add_argument("--table", help="reStructuredText file for the table")
    parser.add_argument("--run", help="name of the layout run, for the table's first line")
    parser.add_argument("--ratios", help="output of scripts/power_ratios.py on the same netlist")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    arguments = parser.parse_args()

    check = Check("power_breakdown")
    pins = netlist_pins(arguments, check)
    try:
        masters = read_lef(arguments.lef)
        ratios = read_ratios(arguments.ratios) if arguments.ratios else None
    except (OSError, ValueError) as error:
        check.abort(error)

    tests, windows, reports = run_loads(arguments, check, pins, BREAKDOWN)

    # Session output
    sessions = {}
    try:
        for test in tests:
            if reports[test][1] < MIN_ANNOTATED_PCT:
                check.abort(f"{test}: only {reports[test][1]:.1f}% of the pins have activity from the dump")
            sessions[test] = read_breakdown(Path(arguments.work) / test / f"{test}.power.log")
        first = sessions[tests[0]][0]
        kinds = {name: (instance.cell, instance.kind) for name, instance in first.items()}
        for test in tests[1:]:
            if {name: (instance.cell, instance.kind) for name, instance in sessions[test][0].items()} != kinds:
                raise ValueError(f"{test}: the session lists other cells or kinds than {tests[0]}")
        units, traced = attribute(pins, masters, kinds, set(sessions[tests[0]][1]))
    except (OSError, ValueError) as error:
        check.abort(error)
    print(f"cells traced to a unit: {traced['fan-out']} by fan-out, {traced['fan-in']} by fan-in, "
          f"{traced['shared']} shared ({TOP})")

    # Totals against the power report
    figures = {}
    totals = {}
    for test in tests:
        instances = sessions[test][0]
        groups = reports[test][0]
        figures[test] = classify(instances, units)
        totals[test] = {name: sum(row[name] for row in figures[test].values()) for name in CLASSES}
        breakdown = sum(totals[test].values())
        standard = groups["Total"] - groups["Macro"] - groups["Pad"]
        difference = 100 * (breakdown - standard) / standard if standard > 0 else math.inf
        kind_totals = defaultdict(float)
        for instance in instances.values():
            kind_totals[instance.kind] += instance.total
        print(f"{test:9} breakdown {1e3 * breakdown:8.3f} mW, power_ratios total {1e3 * standard:8.3f} mW "
              f"({difference:+.3f}%); clock cells {1e3 * kind_totals['clock']:.3f} mW against the report's "
              f"clock group {1e3 * groups['Clock']:.3f} mW, registers {1e3 * kind_totals['register']:.3f} "
              f"against {1e3 * groups['Sequential']:.3f}, logic {1e3 * kind_totals['logic']:.3f} against "
              f"{1e3 * groups['Combinational']:.3f}")
        if not abs(difference) <= arguments.tolerance_pct:
            check.abort(f"{test}: the breakdown gives {1e3 * breakdown:.3f} mW, the power report "
                        f"{1e3 * standard:.3f} mW, {difference:+.2f}% apart")
        if ratios is not None:
            if test not in ratios:
                check.abort(f"{test}: {arguments.ratios} has no power figure")
            apart = 100 * (1e3 * breakdown - ratios[test]) / ratios[test] if ratios[test] > 0 else math.inf
            if not abs(apart) <= arguments.tolerance_pct + 100 * 0.0005 / ratios[test]:
                check.abort(f"{test}: the breakdown gives {1e3 * breakdown:.3f} mW, {arguments.ratios} "
                            f"{ratios[test]:.3f} mW, {apart:+.2f}% apart")
            print(f"{test:9} equals the {ratios[test]:.3f} mW of {arguments.ratios} ({apart:+.3f}%)")
        check.figure(f"power_{test}_mw", 1e3 * breakdown)
    print(f"totals: the breakdown equals the power_ratios totals within {arguments.tolerance_pct}% at every load")

    # Per unit
    unit_rows = sorted({unit for test in tests for unit in figures[test]}, key=unit_order)
    for test in tests:
        for unit in unit_rows:
            figures[test].setdefault(unit, dict.fromkeys(CLASSES, 0.0))
    print()
    print("standard-cell power in uW, per class at " + ", ".join(tests))
    header = f"{'unit':18}" + "".join(f"{CLASS_TITLES[name]:>26}" for name in CLASSES) + f"{'total':>26}"
    print(header)
    for unit in [*unit_rows, "all"]:
        source = totals if unit == "all" else {test: figures[test][unit] for test in tests}
        cells = []
        for name in CLASSES:
            cells.append(" ".join(f"{microwatts(source[test][name]):>8}" for test in tests))
        cells.append(" ".join(f"{microwatts(sum(source[test].values())):>8}" for test in tests))
        print(f"{unit:18}" + "".join(f"{cell:>26}" for cell in cells))

    # Clock gates
    print()
    print("clock gates: enable duty and share of clock edges passed, at " + ", ".join(tests))
    gate_units = defaultdict(lambda: defaultdict(list))
    for test in tests:
        for name, gate in sessions[test][1].items():
            if "ENA" not in gate or "GCLK" not in gate or "CLK" not in gate:
                check.abort(f"{test}: clock gate {name} lacks an ENA, CLK or GCLK pin")
            passed = gate["GCLK"][0] / gate["CLK"][0] if gate["CLK"][0] > 0 else 0.0
            gate_units[(units[name], named_unit(name) is None and not name.startswith("u_cg_"))][test].append(
                (name, gate["ENA"][1], passed))
    for (unit, inferred), by_test in sorted(gate_units.items(), key=lambda item: (unit_order(item[0][0]),
                                                                                     item[0][1])):
        if inferred:
            count = len(by_test[tests[0]])
            means = " ".join(f"{sum(entry[2] for entry in by_test[test]) / count:8.3f}" for test in tests)
            print(f"{unit:18} {count:4} inferred gates, mean share passed {means}")
            continue
        for index, (name, _, _) in enumerate(by_test[tests[0]]):
            duties = " ".join(f"{by_test[test][index][1]:6.3f}" for test in tests)
            passed = " ".join(f"{by_test[test][index][2]:6.3f}" for test in tests)
            print(f"{unit:18} {name:40} enable {duties}  passed {passed}")

    if arguments.table:
        write_document(arguments.table, arguments, tests, windows, figures, totals, unit_rows)
        print(f"table written to {arguments.table}")
    check.finish()


if __name__ == "__main__":
    main()
