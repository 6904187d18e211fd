#!/usr/bin/env python3
import argparse
from bisect import bisect_right
from collections import defaultdict
from pathlib import Path

from layout_files import Check, run_bench

# The probes print every change with its time in ns and their own path. always_comb also prints the value at
# time 0, which a constant enable would otherwise never show.
PROBES = """\
`timescale 1ns/1ps

module sram_enable_probe #(
  parameter MACRO = ""
) (
  input logic macro_clock,
  input logic enable
);
  initial $display("SRAM_PROBE %m %0s", MACRO);
  always @(posedge macro_clock) $display("SRAM_EDGE %0.3f %m", $realtime);
  always_comb $display("SRAM_ENABLE %0.3f %b %m", $realtime, enable);
endmodule

module sram_reset_probe (
  input logic reset_n
);
  initial $display("RESET_SYNC %m");
  always_comb $display("RESET_SYNC %0.3f %b %m", $realtime, reset_n);
endmodule

module sram_enable_harness;
  always @(posedge {clock}) $display("CLOCK %0.3f", $realtime);
  always_comb $display("RESET_PIN %0.3f %b", $realtime, {reset});
endmodule

{binds}
"""

PROBE_NAME = "sram_enable_probe"
RESET_PROBE_NAME = "sram_reset_probe"


def picoseconds(text):
    return round(float(text) * 1000)


def nanoseconds(value):
    return f"{value / 1000:.3f}"


# RUNS

class Trace:
    def __init__(self):
        self.clock = []
        self.reset_pin = []
        self.synchronizers = defaultdict(list)
        self.instances = {}
        self.edges = defaultdict(list)
        self.enables = defaultdict(list)
        self.figures = {}


def simulate(arguments, design, test):
    folder = Path(arguments.work) / design.label / test
    folder.mkdir(parents=True, exist_ok=True)
    probes = folder / "sram_probes.sv"
    scope = f"{arguments.bench_top}.{arguments.dut}"
    binds = [f"bind {module} {PROBE_NAME} #(.MACRO (\"{module}\")) {PROBE_NAME} "
             f"(.macro_clock ({arguments.macro_clock}), .enable ({arguments.macro_enable}));"
             for module in arguments.macros]
    if design.synchronizer:
        binds.append(f"bind {arguments.reset_sync} {RESET_PROBE_NAME} {RESET_PROBE_NAME} "
                     f"(.reset_n ({arguments.reset_sync_output}));")
    probes.write_text(PROBES.format(clock=f"{scope}.{arguments.clock}", reset=f"{scope}.{arguments.reset}",
                                    binds="\n".join(binds)))
    files = folder / "files.f"
    files.write_text("\n".join([*design.files, *arguments.bench, str(probes)]) + "\n")

    log = folder / f"{test}.log"
    command = [*arguments.simulator.split(), "--top", arguments.bench_top, "--top", "sram_enable_harness",
               "--files", str(files), "--threads", str(arguments.threads), f"+test={test}"]
    if design.gates:
        command.append("--gates")
    lines = run_bench(command, log, arguments.timeout, f"{design.label} {test}")
    return read_trace(lines, scope, log)


def read_trace(lines, scope, log):
    trace = Trace()
    prefix = scope + "."
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "CLOCK" and len(words) == 2:
            trace.clock.append(picoseconds(words[1]))
        elif kind == "RESET_PIN" and len(words) == 3:
            trace.reset_pin.append((picoseconds(words[1]), words[2]))
        elif kind == "RESET_SYNC" and len(words) == 2:
            trace.synchronizers[words[1]] = []
        elif kind == "RESET_SYNC" and len(words) == 4:
            trace.synchronizers[words[3]].append((picoseconds(words[1]), words[2]))
        elif kind == "SRAM_PROBE" and len(words) == 3:
            trace.instances[words[1]] = words[2]
        elif kind == "SRAM_EDGE" and len(words) == 3:
            trace.edges[words[2]].append(picoseconds(words[1]))
        elif kind == "SRAM_ENABLE" and len(words) == 4:
            trace.enables[words[3]].append((picoseconds(words[1]), words[2]))
        elif kind == "FIGURE" and len(words) == 3:
            trace.figures[words[1]] = words[2]

    outside = [path for path in trace.instances if not path.startswith(prefix)]
    if outside:
        raise RuntimeError(f"{log}: SRAM {outside[0]} lies outside {scope}")
    if not trace.clock:
        raise RuntimeError(f"{log}: no edge of the clock was seen")
    return trace


# CYCLES
# Cycle k runs from clock edge k to edge k + 1. Its enable and reset are the values in front of edge k,
# which the macro's clock gate and the macro itself sample, and its macro clock edges are those from
# edge k up to edge k + 1.

def sample(changes, times, initial="x"):
    values = []
    index = 0
    value = initial
    for time in times:
        while index < len(changes) and changes[index][0] < time:
            value = changes[index][1]
            index += 1
        values.append(value)
    return values


def release_delays(trace, in_reset):
    """Edges from the first one that sees rst_n high to the first one that sees the synchronizer released."""
    pin = sample(trace.reset_pin, trace.clock)
    delays = []
    for index in range(1, len(pin)):
        if pin[index] == "1" and pin[index - 1] != "1":
            released = next((later for later in range(index, len(pin)) if not in_reset[later]), None)
            if released is not None:
                delays.append(released - index)
    return delays


def reset_cycles(trace, release_edges):
    pin = sample(trace.reset_pin, trace.clock)
    if trace.synchronizers:
        outputs = [sample(changes, trace.clock) for changes in trace.synchronizers.values()]
        return [pin[k] != "1" or any(output[k] != "1" for output in outputs) for k in range(len(pin))]

    # Without the synchronizer, as in a flat netlist, the release is taken as many edges late as the
    # synchronizer of the RTL run was seen to take.
    in_reset = []
    low_until = -1
    for k, value in enumerate(pin):
        if value != "1":
            low_until = k
        in_reset.append(k <= low_until + release_edges)
    return in_reset


class Counts:
    def __init__(self):
        self.cycles = 0
        self.enables = 0
        self.edges = 0
        self.reset_cycles = 0
        self.reset_enables = 0
        self.unknown = 0
        self.edges_without_enable = 0
        self.enables_without_edge = 0
        self.extra_edges = 0
        self.window_cycles = 0
        self.window_enables = 0
        self.window_edges = 0
        self.first = {}

    def mismatches(self):
        return self.edges_without_enable + self.enables_without_edge + self.extra_edges

    def note(self, kind, time):
        self.first.setdefault(kind, time)


# A macro whose gate takes the reset from a register on the clock stops one edge later than the reset
# itself: its reset cycles are those after a cycle in reset. Its enable is unknown until the first edge
# has loaded that register, so its cycles start at edge 1, and edges before it are not judged.
def count(trace, path, in_reset, window, late=False):
    clock = trace.clock
    enable = sample(trace.enables[path], clock)
    first = 1 if late else 0
    if late:
        in_reset = [False] + in_reset[:-1]
    edges = [0] * len(clock)
    early = 0
    for time in trace.edges[path]:
        cycle = bisect_right(clock, time) - 1
        if cycle < 0:
            early += 0 if late else 1
        elif cycle >= first:
            edges[cycle] += 1

    counts = Counts()
    counts.cycles = len(clock) - first
    counts.edges = sum(edges) + early
    counts.edges_without_enable = early
    if early:
        counts.note("edge", trace.edges[path][0])
    for k, time in enumerate(clock):
        if k < first:
            continue
        value = enable[k]
        if value == "1":
            counts.enables += 1
        elif value != "0":
            counts.unknown += 1
            counts.note("unknown", time)
        if edges[k] and value != "1":
            counts.edges_without_enable += 1
            counts.note("edge", time)
        if value == "1" and not edges[k]:
            counts.enables_without_edge += 1
            counts.note("missing", time)
        if edges[k] > 1:
            counts.extra_edges += edges[k] - 1
            counts.note("extra", time)
        if in_reset[k]:
            counts.reset_cycles += 1
            if value != "0":
                counts.reset_enables += 1
                counts.note("reset", time)
        if window and window[0] <= time < window[1]:
            counts.window_cycles += 1
            counts.window_edges += edges[k]
            if value != "0":
                counts.window_enables += 1
                counts.note("idle", time)
    return counts


# DESIGNS

class Design:
    def __init__(self, label, files, gates, synchronizer):
        self.label = label
        self.files = files
        self.gates = gates
        self.synchronizer = synchronizer


def idle_window(check, design, test, trace):
    if "steady_start_ns" not in trace.figures or "steady_end_ns" not in trace.figures:
        check.abort(f"{design.label} {test}: the bench marked no idle window (FIGURE steady_start_ns and "
                    f"steady_end_ns)")
    window = (picoseconds(trace.figures["steady_start_ns"]), picoseconds(trace.figures["steady_end_ns"]))
    if window[1] <= window[0] or not any(window[0] <= time < window[1] for time in trace.clock):
        check.abort(f"{design.label} {test}: the idle window from {trace.figures['steady_start_ns']} to "
                    f"{trace.figures['steady_end_ns']} ns holds no clock edge")
    return window


def report(check, design, test, name, counts, window):
    where = f"{design.label} {test}: {name}"
    if counts.unknown:
        check.miss(f"{where} has an unknown enable in {counts.unknown} cycles, the first at "
                   f"{nanoseconds(counts.first['unknown'])} ns")
    if counts.edges_without_enable:
        check.miss(f"{where} clocked in {counts.edges_without_enable} cycles without its enable, the first at "
                   f"{nanoseconds(counts.first['edge'])} ns")
    if counts.enables_without_edge:
        check.miss(f"{where} enabled in {counts.enables_without_edge} cycles without a clock edge, the first at "
                   f"{nanoseconds(counts.first['missing'])} ns")
    if counts.extra_edges:
        check.miss(f"{where} took {counts.extra_edges} extra clock edges, the first in the cycle at "
                   f"{nanoseconds(counts.first['extra'])} ns")
    if counts.reset_enables:
        check.miss(f"{where} enabled in {counts.reset_enables} of {counts.reset_cycles} reset cycles, the first "
                   f"at {nanoseconds(counts.first['reset'])} ns")
    if window and counts.window_enables:
        check.miss(f"{where} enabled in {counts.window_enables} of {counts.window_cycles} idle cycles, the first "
                   f"at {nanoseconds(counts.first['idle'])} ns")


def check_design(check, arguments, design, release_edges=0):
    scope = f"{arguments.bench_top}.{arguments.dut}"
    suffix = "" if design.label == "rtl" else f"_{design.label}"
    runs = list(dict.fromkeys([*arguments.runs, arguments.idle]))
    instances = None
    totals = defaultdict(int)
    enabled = defaultdict(int)
    delays = []

    for test in runs:
        try:
            trace = simulate(arguments, design, test)
        except (OSError, RuntimeError) as error:
            check.abort(error)
        if instances is None:
            instances = dict(sorted(trace.instances.items()))
            for module in arguments.macros:
                found = sum(1 for macro in instances.values() if macro == module)
                print(f"{design.label}: {found} instances of {module}")
                if not found:
                    check.abort(f"{design.label} {test}: no instance of {module} in {scope}")
        elif dict(sorted(trace.instances.items())) != instances:
            check.abort(f"{design.label} {test}: the SRAM instances differ from those of run {runs[0]}")
        if design.synchronizer and not trace.synchronizers:
            check.abort(f"{design.label} {test}: no instance of {arguments.reset_sync} in {scope}")

        window = idle_window(check, design, test, trace) if test == arguments.idle else None
        in_reset = reset_cycles(trace, release_edges)
        if not any(in_reset):
            check.abort(f"{design.label} {test}: no cycle in reset, so the reset check would see nothing")
        if design.synchronizer:
            delays += release_delays(trace, in_reset)

        print(f"{design.label} {test}: {len(trace.clock)} cycles, {sum(in_reset)} in reset"
              + (f", idle window {nanoseconds(window[0])} to {nanoseconds(window[1])} ns" if window else ""))
        print(f"  {'instance':34} {'module':16} {'cycles':>7} {'enables':>8} {'edges':>7} {'in reset':>9} "
              f"{'mismatches':>11}" + (f" {'in idle':>8}" if window else ""))
        results = {}
        for path, module in instances.items():
            name = path[len(scope) + 1:].removesuffix(f".{PROBE_NAME}")
            counts = results[name] = count(trace, path, in_reset, window, module in arguments.late_reset)
            print(f"  {name:34} {module:16} {counts.cycles:7} {counts.enables:8} {counts.edges:7} "
                  f"{counts.reset_enables:9} {counts.mismatches():11}"
                  + (f" {counts.window_enables:8}" if window else ""))

        for name, counts in results.items():
            report(check, design, test, name, counts, window)
            enabled[name] += counts.enables
            totals["mismatches"] += counts.mismatches()
            totals["unknown"] += counts.unknown
            totals["reset_enables"] += counts.reset_enables
            if test == arguments.full:
                totals["workload_enables"] += counts.enables
            if window:
                totals["idle_cycles"] = counts.window_cycles
                totals["idle_enables"] += counts.window_enables
                totals["idle_edges"] += counts.window_edges

    # An SRAM that no run enables leaves the other checks with nothing to see.
    for name, enables in enabled.items():
        if not enables:
            check.miss(f"{design.label}: {name} was never enabled in runs {', '.join(runs)}")

    check.figure(f"sram_instances{suffix}", len(instances))
    check.figure(f"sram_clock_mismatches{suffix}", totals["mismatches"])
    check.figure(f"sram_unknown_enables{suffix}", totals["unknown"])
    check.figure(f"sram_reset_enables{suffix}", totals["reset_enables"])
    if arguments.full in runs:
        check.figure(f"sram_{arguments.full}_enables{suffix}", totals["workload_enables"])
    check.figure(f"sram_idle_cycles{suffix}", totals["idle_cycles"])
    check.figure(f"sram_idle_enables{suffix}", totals["idle_enables"])
    check.figure(f"sram_idle_edges{suffix}", totals["idle_edges"])
    return delays


def main():
    parser = argparse.ArgumentParser(description="SRAM enables and macro clocks in the bench runs: a clock edge "
                                                 "in exactly the enabled cycles, no enable in reset or in idle.")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files in compile order")
    parser.add_argument("--include", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[], help="models of the kit cells and SRAMs that the RTL uses")
    parser.add_argument("--netlist", help="gate netlist to simulate after the RTL")
    parser.add_argument("--netlist-models", nargs="*", default=[], help="cell and SRAM models for the netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files")
    parser.add_argument("--bench-top", default="snc_router_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n", help="active-low reset of the clock domain")
    parser.add_argument("--reset-sync", default="snc_reset_sync", help="module of the reset synchronizer")
    parser.add_argument("--reset-sync-output", default="rst_sync_n")
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64", "fakeram7_256x32"])
    parser.add_argument("--late-reset", nargs="*", default=[],
                        help="macros whose gate takes the reset from a register, one edge after the reset")
    parser.add_argument("--macro-clock", default="clk")
    parser.add_argument("--macro-enable", default="ce_in")
    parser.add_argument("--runs", nargs="+", default=["idle", "workload", "resets"])
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--simulator", required=True, help="the project's simulation command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", default="build/snc_router/targets/sram_enable")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each simulation")
    arguments = parser.parse_args()

    check = Check("sram_enable")
    if not arguments.rtl:
        check.abort("no RTL files given")
    if arguments.netlist and not arguments.netlist_models:
        check.abort("no cell models given for the netlist")
    inputs = arguments.rtl + arguments.models + arguments.bench
    if arguments.netlist:
        inputs += [arguments.netlist] + arguments.netlist_models
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        check.abort(f"missing {missing[0]}")
    unknown = [module for module in arguments.late_reset if module not in arguments.macros]
    if unknown:
        check.abort(f"--late-reset names {unknown[0]}, which is not among the macros")
    if arguments.late_reset:
        print(f"reset taken one edge late, from the second edge on: {', '.join(arguments.late_reset)}")

    rtl = Design("rtl", [f"+incdir+{path}" for path in arguments.include] + arguments.models + arguments.rtl,
                 gates=False, synchronizer=True)
    print("simulated: the RTL" + (f", then the netlist {arguments.netlist}" if arguments.netlist else " only"))
    delays = check_design(check, arguments, rtl)

    if arguments.netlist:
        if not delays:
            check.abort(f"no release of {arguments.reset} was seen, so the synchronizer's delay is unknown")
        spread = f"{max(delays)}" if min(delays) == max(delays) else f"{min(delays)} to {max(delays)}"
        print(f"the {arguments.reset_sync} outputs released {spread} edges after {arguments.reset}, so the "
              f"netlist's reset is taken to end {max(delays)} edges after it")
        netlist = Design("netlist", arguments.netlist_models + [arguments.netlist], gates=True, synchronizer=False)
        check_design(check, arguments, netlist, max(delays))
    check.finish()


if __name__ == "__main__":
    main()
