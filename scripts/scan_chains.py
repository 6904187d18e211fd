#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import read_lef, unescape

HEADER = ["chain", "position", "domain", "flop"]
COLUMNS = ["chain", "scan_in", "scan_out", "clock", "length", "position", "flop", "inverted"]

# Cells that a scan path or a clock path may pass through, by the pin that carries the signal
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
SCAN_GATES = re.compile(r"^AND2x")


def read_chains(path, errors):
    chains = defaultdict(list)
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            errors.append(f"{path}:1: the columns are {header}, not {HEADER}")
            return chains
        for number, line in enumerate(file, 2):
            if not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or not words[2] or not words[3]:
                errors.append(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            chains[int(words[0])].append((int(words[1]), words[2], unescape(words[3]), number))
    for chain, flops in sorted(chains.items()):
        positions = [position for position, _, _, _ in flops]
        if positions != list(range(1, len(flops) + 1)):
            errors.append(f"{path}: chain {chain} has positions {positions[:3]}..., not 1 to {len(flops)} in order")
        domains = sorted({domain for _, domain, _, _ in flops})
        if len(domains) > 1:
            errors.append(f"{path}: chain {chain} mixes the clocks {', '.join(domains)}")
    if chains and sorted(chains) != list(range(len(chains))):
        errors.append(f"{path}: the chains are numbered {sorted(chains)[:5]}..., not from 0 without a gap")
    return chains


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}


def net_name(text):
    return unescape(text.strip()).strip()


def read_netlist(path, top, masters):
    with open(path) as file:
        text = file.read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    netlist = Netlist()

    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(wire|supply0|supply1)\b", statement):
            continue
        declaration = re.match(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    netlist.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        netlist.ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, connections = instance.groups()
        name = unescape(name)
        if cell not in masters:
            raise ValueError(f"{path}: {name} is a {cell}, which no LEF file holds")
        netlist.cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            if not net.strip():
                continue
            net = net_name(net)
            netlist.pins[name][pin] = net
            if pin in masters[cell].outputs:
                netlist.driver[net] = (name, pin)

    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = ("PORT", port)
    return netlist


# The flop or port that drives a net through buffers, inverters and scan gates, the inversions on the way,
# and the fault that stopped the search, if any
def trace_back(netlist, net, what, scan_enable):
    inversions = 0
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None, inversions, f"{what} has no driver"
        source, output = netlist.driver[net]
        if source == "PORT":
            return ("PORT", output), inversions, None
        cell = netlist.cells[source]
        if cell.startswith("SDFH"):
            return (source, output), inversions, None
        if BUFFERS.match(cell):
            net = netlist.pins[source].get("A")
        elif INVERTERS.match(cell):
            inversions += 1
            net = netlist.pins[source].get("A")
        elif SCAN_GATES.match(cell) and netlist.pins[source].get("B") in scan_enable:
            net = netlist.pins[source].get("A")
        else:
            return None, inversions, f"{what} is driven through {source} ({cell})"
    return None, inversions, f"{what}: the path back is over 64 cells long"


def clock_of(netlist, instance):
    net = netlist.pins[instance].get("CLK")
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None
        source, output = netlist.driver[net]
        if source == "PORT":
            return output
        cell = netlist.cells[source]
        if BUFFERS.match(cell) or INVERTERS.match(cell):
            net = netlist.pins[source].get("A")
        elif CLOCK_GATES.match(cell):
            net = netlist.pins[source].get("CLK")
        else:
            return None
    return None


# Every net of the scan enable tree that carries scan_en itself, through buffers and through the pairs of
# inverters that repair puts on long nets
def scan_enable_nets(netlist):
    loads = defaultdict(list)
    for instance, pins in netlist.pins.items():
        if "A" not in pins or "Y" not in pins:
            continue
        if BUFFERS.match(netlist.cells[instance]):
            loads[pins["A"]].append((pins["Y"], 0))
        elif INVERTERS.match(netlist.cells[instance]):
            loads[pins["A"]].append((pins["Y"], 1))
    reached = set()
    pending = [("scan_en", 0)]
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) not in reached:
            reached.add((net, inverted))
            pending.extend((load, inverted ^ flip) for load, flip in loads[net])
    return {net for net, inverted in reached if not inverted}


def main():
    parser = argparse.ArgumentParser(description="List every scan chain of the final netlist for pattern generation.")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch stage")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--top", default="snc_router")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    errors = []
    try:
        chains = read_chains(arguments.chains, errors)
        netlist = read_netlist(arguments.netlist, arguments.top, read_lef(arguments.lef))
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL scan_chains: could not run")
        sys.exit(1)
    if not chains and not errors:
        errors.append(f"{arguments.chains}: no chains")

    # NETLIST AGAINST THE LIST
    scan_enable = scan_enable_nets(netlist)
    listed = set()
    rows = []
    summary = []
    for chain, flops in sorted(chains.items()):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            errors.append(f"chain {chain}: the netlist has no {scan_in} input or {scan_out} output")
            continue
        clock = flops[0][1]
        expected = ("PORT", scan_in)
        inversions = 0
        for position, _, flop, number in flops:
            listed.add(flop)
            if flop not in netlist.cells:
                errors.append(f"{arguments.chains}:{number}: chain {chain} position {position} lists {flop}, "
                              f"which the netlist lacks")
                expected = None
                continue
            if not netlist.cells[flop].startswith("SDFH"):
                errors.append(f"chain {chain} position {position}: {flop} is a {netlist.cells[flop]}, not a scan flop")
                expected = None
                continue
            source, path_inversions, problem = trace_back(netlist, netlist.pins[flop].get("SI"), f"SI of {flop}",
                                                          scan_enable)
            if problem:
                errors.append(f"chain {chain} position {position}: {problem}")
            elif expected is not None and source != expected:
                errors.append(f"chain {chain} position {position}: SI of {flop} comes from {'/'.join(source)}, "
                              f"not from {'/'.join(expected)}")
            flop_clock = clock_of(netlist, flop)
            if flop_clock != clock:
                errors.append(f"chain {chain} position {position}: {flop} is clocked from {flop_clock}, not {clock}")
            inversions += path_inversions
            rows.append([chain, scan_in, scan_out, clock, len(flops), position, flop, inversions % 2])
            # The next flop sees this one's QN, the complement of what it holds.
            inversions += 1
            expected = (flop, "QN")
        source, path_inversions, problem = trace_back(netlist, scan_out, scan_out, scan_enable)
        summary.append((chain, clock, len(flops), (inversions + path_inversions) % 2))
        if problem:
            errors.append(f"chain {chain}: {problem}")
        elif expected is not None and source != expected:
            errors.append(f"chain {chain}: {scan_out} comes from {'/'.join(source)}, not from {'/'.join(expected)}")

    unlisted = sorted(name for name, cell in netlist.cells.items() if cell.startswith("SDFH") and name not in listed)
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[0]}")

    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"FAIL scan_chains: {len(errors)} errors, {arguments.output} not written")
        sys.exit(1)

    # LISTING
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as file:
        file.write("# Written by scripts/scan_chains.py from the stitch stage's chain list and the final netlist.\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    for chain, clock, length, inverted in summary:
        print(f"chain {chain:2d} {clock:5} {length:4d} flops, scan_out {'inverted' if inverted else 'upright'}")
    print(f"PASS scan_chains: {len(rows)} flops on {len(chains)} chains in {output}")


if __name__ == "__main__":
    main()
