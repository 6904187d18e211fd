#!/usr/bin/env python3
import argparse
import math
import re
from collections import Counter

from layout_files import Check, Connectivity, read_def, read_lef

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
UNIT_GATE = re.compile(r"(^|\.)u_cg_\w+")


def trace(connectivity, net, limit=64):
    """Follows a clock net back through buffers and inverters to a gate or a port."""
    for _ in range(limit):
        driver = connectivity.driver.get(net)
        if driver is None:
            return ("undriven", net)
        owner, pin = driver
        if owner == "PIN":
            return ("port", pin)
        master = connectivity.master(owner)
        if GATE.match(master.name):
            return ("gate", owner)
        inputs = sorted(master.inputs)
        if not PASS_THROUGH.match(master.name) or len(inputs) != 1:
            return ("logic", owner)
        net = connectivity.net_of.get((owner, inputs[0]))
        if net is None:
            return ("undriven", owner)
    return ("loop", net)


def centre(layout, masters, instance):
    master, (x, y), orientation = layout.components[instance]
    width, height = masters[master].size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind a clock gate, and the unit gates' distance "
                                                 "from their clock's entry.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--min-pct", type=float, default=92.0)
    parser.add_argument("--max-distance-um", type=float, default=15.0)
    arguments = parser.parse_args()

    check = Check("clock_gating")
    try:
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.layout, nets=True)
        connectivity = Connectivity(layout, masters)
    except (OSError, ValueError, KeyError) as error:
        check.abort(error)

    # FLOPS
    flops = [name for name, (master, _, _) in layout.components.items() if FLOP.match(master)]
    if not flops:
        check.abort("no flops in the layout")
    ends = Counter()
    for flop in flops:
        clock_pins = sorted(masters[layout.components[flop][0]].clocks) or ["CLK"]
        net = connectivity.net_of.get((flop, clock_pins[0]))
        kind, where = trace(connectivity, net) if net else ("undriven", flop)
        if kind == "port" and where not in arguments.clocks:
            kind = "other port"
        if kind not in ("gate", "port"):
            check.miss(f"the clock of {flop} ends at {kind} {where}")
        ends[(kind, where) if kind == "port" else kind] += 1
    gated = ends["gate"]
    for end, count in sorted(ends.items(), key=lambda item: -item[1]):
        label = f"port {end[1]}" if isinstance(end, tuple) else end
        print(f"{count:6d} flops clocked from {label}")
    share = 100 * gated / len(flops)
    check.figure("clock_gated_pct", share)
    if share < arguments.min_pct:
        check.miss(f"{gated} of {len(flops)} flops ({share:.2f}%) sit behind a clock gate, "
                   f"fewer than {arguments.min_pct}%")

    # UNIT GATES
    gates = sorted(name for name, (master, _, _) in layout.components.items()
                   if GATE.match(master) and UNIT_GATE.search(name))
    if not gates:
        check.abort("no unit clock gates (u_cg_*) in the layout")
    farthest = 0.0
    for gate in gates:
        net = connectivity.net_of.get((gate, "CLK"))
        kind, where = trace(connectivity, net) if net else ("undriven", gate)
        if kind != "port" or where not in arguments.clocks:
            check.miss(f"unit gate {gate} is clocked from {kind} {where}, not from a clock port")
            continue
        if layout.pins.get(where) is None or layout.components[gate][1] is None:
            check.abort(f"{where} or {gate} is not placed")
        x, y = centre(layout, masters, gate)
        entry_x, entry_y = layout.pins[where]
        distance = math.hypot(x - entry_x, y - entry_y)
        farthest = max(farthest, distance)
        print(f"{gate:40} {distance:7.2f} um from {where}")
        if distance > arguments.max_distance_um:
            check.miss(f"unit gate {gate} stands {distance:.2f} um from the {where} entry, "
                       f"over {arguments.max_distance_um} um")
    check.figure("unit_gate_distance_um", farthest)
    check.finish()


if __name__ == "__main__":
    main()
