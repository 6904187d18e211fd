#!/usr/bin/env python3
import argparse
import json
import random
import re
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import Check, read_scan, run_bench, unescape
from scan_patterns import X, build_circuit, clock_path, explain, net_drivers, read_models, read_netlist

# The kit's flop models keep their state in a UDP, which no force can set. The reference run forces
# the UDP's data input over two edges in shift instead, and reads the cell's output.
STATE_INPUT = "int_fwire_d"
STATE_OUTPUT = "QN"

COMMON = """\
`timescale 1ns/1ps
module {bench};
  localparam int PATTERNS = {patterns};
  localparam int CHAINS = {chains};
  localparam int LONGEST = {longest};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  // Bit p - 1 of a word is the QN of the flop at chain position p.
  localparam bit [LONGEST-1:0] LOAD [PATTERNS][CHAINS] = '{{
{loads}
  }};

{clock_declarations}
  logic scan_en = 1'b1;
{reset_declarations}
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [LONGEST-1:0] captured [CHAINS];
{port_declarations}

  {top} dut (
{connections}
  );

  task automatic shift_edge();
    #({half_period});
{clocks_high}
    #({half_period});
{clocks_low}
  endtask

  // Inputs and SRAM read data are set after the last shift edge, which leaves the SRAM outputs
  // unknown. A single pulse at the functional period then reaches one clock only, since the clock
  // controller never pulses the two asynchronous domains in one window.
  task automatic capture(int pattern);
    scan_en = 1'b0;
    case (pattern)
{stimulus}
    endcase
{reset_pulse}
    #({half_period});
    case (pattern)
{pulses}
    endcase
    #({half_period});
    scan_en = 1'b1;
    #({half_period});
  endtask

  task automatic report(string what, int pattern);
    for (int c = 0; c < CHAINS; c++)
      $display("%s %0d %0d %b", what, pattern, c, captured[c]);
  endtask
"""

CAPTURE_BENCH = COMMON + """
  // Each shift unloads the last capture and loads the next pattern. A bit passes through an SDFH
  // flop inverted, so the bit for position p is inverted p times on its way in, and the bit of
  // position p leaves after LENGTH - p more flops.
  initial begin
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int k = 1; k <= LONGEST; k++) begin
        for (int c = 0; c < CHAINS; c++) begin
          int done;
          int position;
          done = k - 1;
          if (pattern > 0 && done < LENGTH[c])
            captured[c][LENGTH[c] - 1 - done] = scan_out[c] ^ logic'(done % 2);
          position = LONGEST - k + 1;
          if (pattern < PATTERNS && position <= LENGTH[c])
            scan_in[c] = LOAD[pattern][c][position - 1] ^ bit'(position % 2);
          else
            scan_in[c] = 1'b0;
        end
        shift_edge();
      end
      if (pattern > 0)
        report("CAPTURED", pattern - 1);
      if (pattern < PATTERNS)
        capture(pattern);
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""

REFERENCE_BENCH = COMMON + """
  logic [LONGEST-1:0] loading [CHAINS];
  logic [LONGEST-1:0] clocked [CHAINS];

{edges}

  task automatic force_flops();
{forces}
  endtask

  task automatic release_flops();
{releases}
  endtask

  task automatic read_flops();
{reads}
  endtask

  // Two load edges also settle the reset synchronizers, which see hundreds of shift edges in the
  // capture run.
  initial begin
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b1;
      for (int c = 0; c < CHAINS; c++)
        loading[c] = LOAD[pattern][c];
      force_flops();
      repeat (2)
        shift_edge();
      release_flops();
      read_flops();
      report("LOADED", pattern);
      for (int c = 0; c < CHAINS; c++)
        clocked[c] = '0;
      capture(pattern);
      read_flops();
      report("CAPTURED", pattern);
      for (int c = 0; c < CHAINS; c++)
        $display("CLOCKED %0d %0d %b", pattern, c, clocked[c]);
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""


def verilog_name(name):
    return f"\\{unescape(name)} "


def literal(width, value):
    return f"{width}'h{value:x}"


def macro_width(models, master, pin):
    for path in models:
        text = Path(path).read_text()
        module = re.search(rf"^module\s+{re.escape(master)}\b(.*?)^endmodule", text, re.M | re.S)
        if module:
            port = re.search(rf"\[(\d+):0\]\s*{re.escape(pin)}\b", module.group(1))
            if port:
                return int(port.group(1)) + 1
    raise ValueError(f"no model gives the width of {master} pin {pin}")


def read_states(lines, what, chains, patterns):
    states = {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == what and words[1].isdigit() and words[2].isdigit():
            length = len(chains.get(int(words[2]), []))
            states[(int(words[1]), int(words[2]))] = words[3][::-1][:length]
    missing = [(pattern, chain) for pattern in range(patterns) for chain in chains if (pattern, chain) not in states]
    return states, missing


class Pattern:
    def __init__(self, clock, loads, inputs, data, planned=()):
        self.clock = clock
        self.loads = loads
        self.inputs = inputs
        self.data = data
        self.planned = list(planned)


def main():
    parser = argparse.ArgumentParser(description="Capture patterns through every scan chain of a netlist and compare "
                                                 "them with the netlist's own next state. Random patterns come "
                                                 "first, then patterns planned to open every clock gate.")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="the project's simulation command")
    parser.add_argument("--design", default="design.json", help="clocks, their periods and resets")
    parser.add_argument("--top", default="snc_router")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM masters, whose read data is set")
    parser.add_argument("--macro-output", default="rd_out")
    parser.add_argument("--captures", nargs="+", default=["clk", "clk", "clk", "hclk"] * 2,
                        help="the clock pulsed in each random capture, one pattern each")
    parser.add_argument("--most-patterns", type=int, default=64, help="planned patterns at most")
    parser.add_argument("--backtracks", type=int, default=1000,
                        help="backtracks allowed to open the clock gates of one group of flops")
    parser.add_argument("--shift-period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pin-reset", nargs=2, metavar=("PORT", "CLOCK"), default=["rst_n", "clk"],
                        help="reset that the tester drives from its pin in test mode, and the clock of its domain")
    parser.add_argument("--threads", type=int, default=2, help="threads of each of the two simulations")
    parser.add_argument("--work", default="build/snc_router/targets/scan_capture")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    check = Check("scan_capture")
    try:
        chains, ports, masters, width = read_scan(arguments.netlist, arguments.chains, arguments.top)
        design = json.loads(Path(arguments.design).read_text())
        periods = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        resets = [design["reset"], *design.get("more_resets", [])]
        macros = sorted(name for name, master in masters.items() if master in arguments.macros)
        macro_widths = {master: macro_width(arguments.models, master, arguments.macro_output)
                        for master in {masters[name] for name in macros}}
    except (OSError, ValueError, KeyError) as error:
        check.abort(error)

    domains = sorted({flops[0][1] for flops in chains.values()})
    for chain, flops in chains.items():
        if len({domain for _, domain, _ in flops}) != 1:
            check.abort(f"chain {chain} mixes clock domains")
    for clock in [*domains, *arguments.captures]:
        if clock not in periods or ports.get(clock, ("",))[0] != "input":
            check.abort(f"{clock} is not a clock input of {arguments.top} with a period in {arguments.design}")
    uncaptured = set(domains) - set(arguments.captures)
    if uncaptured:
        check.abort(f"no capture pulses {', '.join(sorted(uncaptured))}")

    # BENCH PORTS
    held = {reset["port"]: "1'b0" if reset["active"] == "high" else "1'b1" for reset in resets}
    held.update({"test_mode": "1'b1", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"})
    held.update({clock: clock for clock in periods})
    pin_reset, pin_reset_clock = arguments.pin_reset
    pin_reset_active = next((reset["active"] for reset in resets if reset["port"] == pin_reset), None)
    if pin_reset_active is None or pin_reset not in ports or pin_reset_clock not in periods:
        check.abort(f"{pin_reset} is not a reset input of {arguments.top} in {arguments.design}, "
                    f"or {pin_reset_clock} is not its clock")
    held[pin_reset] = f"pin_{pin_reset}"
    inputs = {}
    connections = []
    for name, (direction, bus) in sorted(ports.items()):
        if name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            inputs[name] = int(re.match(r"\[(\d+):", bus).group(1)) + 1 if bus else 1
            connections.append(f"    .{name}(port_{name})")
        else:
            connections.append(f"    .{name}()")

    # RANDOM PATTERNS
    # Patterns come from a fixed seed, and both runs read the same words.
    generator = random.Random(arguments.seed)
    lengths = [len(chains[chain]) for chain in range(width)]
    longest = max(lengths)
    loads = [[[generator.getrandbits(1) for _ in range(length)] for length in lengths] for _ in arguments.captures]
    patterns = []
    for load, clock in zip(loads, arguments.captures):
        values = {name: generator.getrandbits(bits) for name, bits in inputs.items()}
        data = {name: generator.getrandbits(macro_widths[masters[name]]) for name in macros}
        patterns.append(Pattern(clock, load, values, data))

    # GATE MODEL
    # In capture the inputs that the bench holds keep their values, and scan_in is left as shifted.
    capture_values = {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets}
    capture_values.update({"test_mode": 1, "scan_en": 0, "scan_in": None})
    capture_values.update(dict.fromkeys(periods, 0))
    places = {unescape(flop): (chain, position - 1) for chain in range(width) for position, _, flop in chains[chain]}
    try:
        models = read_models(arguments.models, set(arguments.macros))
        netlist = read_netlist(arguments.netlist, arguments.top)
        circuit, enables = build_circuit(netlist, models, set(places), STATE_OUTPUT, capture_values)
        drivers = net_drivers(netlist, models)
        flop_nets = {place: circuit.number[netlist.instances[flop][1][STATE_OUTPUT][0]]
                     for flop, place in places.items()}
        input_nets = {name: [circuit.number[f"{name}[{bit}]" if ports[name][1] else name] for bit in range(bits)]
                      for name, bits in inputs.items()}
        data_nets = {name: [circuit.number[net] for net in netlist.instances[name][1].get(arguments.macro_output, [])]
                     for name in macros}
    except (OSError, ValueError, KeyError) as error:
        check.abort(f"cannot model the netlist: {error}")
    for name, nets in data_nets.items():
        if len(nets) != macro_widths[masters[name]]:
            check.abort(f"{name} has {len(nets)} nets on {arguments.macro_output}, not "
                        f"{macro_widths[masters[name]]}")

    # CLOCK PATHS
    # Flops that share a clock input and the clock gates on the way form one group.
    groups = defaultdict(list)
    group_of = {}
    unplanned = defaultdict(list)
    for flop, place in sorted(places.items(), key=lambda item: item[1]):
        root, gates, fault = clock_path(netlist, models, drivers, flop, enables)
        domain = chains[place[0]][0][1]
        if fault is None and root != domain:
            fault = f"it is on a {domain} chain but clocked from {root}"
        if fault:
            unplanned[fault].append(flop)
            continue
        groups[(root, gates)].append(place)
        group_of[place] = (root, gates)
    for fault, flops in unplanned.items():
        more = f" and {len(flops) - 1} more flops" if len(flops) > 1 else ""
        check.miss(f"{flops[0]}{more}: {fault}, so no capture can be planned")

    def targets(group):
        return [enables[gate] for gate in group[1]]

    # Groups whose gates open in each pattern, by the gate model
    def opened(batch):
        masks = defaultdict(lambda: [0, 0])
        for index, pattern in enumerate(batch):
            bit = 1 << index
            for (chain, position), net in flop_nets.items():
                masks[net][pattern.loads[chain][position] ^ 1] |= bit
            for values, nets in ((pattern.inputs, input_nets), (pattern.data, data_nets)):
                for name, value in values.items():
                    for position, net in enumerate(nets[name]):
                        masks[net][(value >> position & 1) ^ 1] |= bit
        ones, _ = circuit.simulate(masks, len(batch))
        return [{group for group in groups if group[0] == pattern.clock
                 and all(ones[net] >> index & 1 for net in targets(group))} for index, pattern in enumerate(batch)]

    # PLANNED PATTERNS
    # Each pattern opens the gates of as many groups as fit together on one clock, hardest first, and
    # fills the rest of the load at random. Groups that the random patterns opened need no plan. After
    # the first group of a pattern the search stops at 20 backtracks, because a group that does not fit
    # is taken up by a later pattern.
    opened_in = {}
    for index, groups_open in enumerate(opened(patterns)):
        for group in groups_open:
            opened_in.setdefault(group, index)
    outcome = {group: circuit.try_justify(targets(group), arguments.backtracks)
               for group in groups if group not in opened_in}
    pending = sorted((group for group, result in outcome.items() if result),
                     key=lambda group: (-sum(circuit.one_cost[net] for net in targets(group)), group))
    while pending and len(patterns) - len(arguments.captures) < arguments.most_patterns:
        clock = pending[0][0]
        placed = []
        for group in pending:
            if group[0] == clock and circuit.justify(targets(group), 20 if placed else arguments.backtracks):
                placed.append(group)
        if not placed:
            outcome[pending.pop(0)] = None
            continue
        load = [[circuit.values[flop_nets[(chain, position)]] for position in range(length)]
                for chain, length in enumerate(lengths)]
        load = [[generator.getrandbits(1) if value == X else value for value in bits] for bits in load]
        values = {name: sum((circuit.values[net] if circuit.values[net] != X else generator.getrandbits(1)) << bit
                            for bit, net in enumerate(nets)) for name, nets in input_nets.items()}
        data = {name: generator.getrandbits(macro_widths[masters[name]]) for name in macros}
        circuit.undo(0)
        pattern = Pattern(clock, load, values, data, placed)
        now_open = opened([pattern])[0]
        if not set(placed) <= now_open:
            check.abort(f"the gate model left {len(set(placed) - now_open)} planned groups closed in its own pattern")
        for group in now_open:
            opened_in.setdefault(group, len(patterns))
        patterns.append(pattern)
        pending = [group for group in pending if group not in now_open]
    planned = len(patterns) - len(arguments.captures)
    print(f"flop groups whose clock gates the random patterns left closed: {len(outcome)}, of which "
          f"{sum(result is True for result in outcome.values())} can open, "
          f"{sum(result is False for result in outcome.values())} cannot and "
          f"{sum(result is None for result in outcome.values())} are undecided; planned patterns: {planned}")

    # BENCH
    stimulus = []
    pulses = []
    for index, pattern in enumerate(patterns):
        settings = [f"port_{name} = {literal(inputs[name], value)};" for name, value in pattern.inputs.items()]
        settings += [f"dut.{verilog_name(name)}.{arguments.macro_output} = "
                     f"{literal(macro_widths[masters[name]], value)};" for name, value in pattern.data.items()]
        stimulus.append(f"      {index}: begin\n" + "".join(f"        {line}\n" for line in settings) + "      end")
        clock = pattern.clock
        pulses.append(f"      {index}: begin\n        {clock} = 1'b1;\n        #({periods[clock] / 2});\n"
                      f"        {clock} = 1'b0;\n      end")

    def word(bits):
        return literal(longest, sum(bit << index for index, bit in enumerate(bits)))

    common = dict(
        patterns=len(patterns), chains=width, longest=longest, lengths=", ".join(map(str, lengths)),
        loads=",\n".join("    '{" + ", ".join(word(bits) for bits in pattern.loads) + "}" for pattern in patterns),
        clock_declarations="\n".join(f"  logic {clock} = 1'b0;" for clock in periods),
        port_declarations="\n".join(f"  logic [{bits - 1}:0] port_{name} = '0;" for name, bits in inputs.items()),
        top=arguments.top, connections=",\n".join(connections), half_period=arguments.shift_period_ns / 2,
        clocks_high="\n".join(f"    {clock} = 1'b1;" for clock in periods),
        clocks_low="\n".join(f"    {clock} = 1'b0;" for clock in periods),
        stimulus="\n".join(stimulus), pulses="\n".join(pulses),
        reset_declarations=f"  logic pin_{pin_reset} = 1'b{int(pin_reset_active == 'low')};")

    # In test mode the tester resets a domain from its pin, past the synchronizer, and its first
    # capture may follow at once. The capture run therefore asserts and releases the reset before each
    # capture on its clock, with no edge between, and the reference run does not: a domain still held
    # in reset by its synchronizer shows as wrong bits.
    idle_level = int(pin_reset_active == "low")
    pulsed = [str(index) for index, pattern in enumerate(patterns) if pattern.clock == pin_reset_clock]
    reset_pulse = (f"    case (pattern)\n      {', '.join(pulsed)}: begin\n"
                   f"        pin_{pin_reset} = 1'b{1 - idle_level};\n        #1;\n"
                   f"        pin_{pin_reset} = 1'b{idle_level};\n        #1;\n      end\n"
                   f"      default: ;\n    endcase") if pulsed else ""
    flops = [(chain, position, verilog_name(flop)) for chain in range(width) for position, _, flop in chains[chain]]
    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    benches = {
        "capture": CAPTURE_BENCH.format(
            bench="scan_capture_tb", **common, reset_pulse=reset_pulse),
        "reference": REFERENCE_BENCH.format(
            bench="scan_reference_tb", **common, reset_pulse="",
            forces="\n".join(f"    force dut.{name}.{STATE_INPUT} = loading[{chain}][{position - 1}];"
                             for chain, position, name in flops),
            releases="\n".join(f"    release dut.{name}.{STATE_INPUT};" for chain, position, name in flops),
            edges="\n".join(f"  always @(posedge dut.{name}.CLK) clocked[{chain}][{position - 1}] = 1'b1;"
                             for chain, position, name in flops),
            reads="\n".join(f"    captured[{chain}][{position - 1}] = dut.{name}.{STATE_OUTPUT};"
                            for chain, position, name in flops)),
    }

    # SIMULATION
    def simulate(run):
        bench = folder / f"{run}_tb.sv"
        bench.write_text(benches[run])
        files = folder / f"{run}.f"
        files.write_text("\n".join([*arguments.models, arguments.netlist, str(bench)]) + "\n")
        command = [*arguments.simulator.split(), "--top", f"scan_{run}_tb", "--files", str(files), "--gates",
                   "--threads", str(arguments.threads)]
        return run_bench(command, folder / f"{run}.log", arguments.timeout, f"{run} run")

    try:
        with ThreadPoolExecutor(max_workers=2) as pool:
            capture_lines, reference_lines = pool.map(simulate, ["capture", "reference"])
    except (OSError, RuntimeError) as error:
        check.abort(error)

    captured, missing = read_states(capture_lines, "CAPTURED", chains, len(patterns))
    missing_reference = 0
    reference = {}
    for what in ("LOADED", "CAPTURED", "CLOCKED"):
        reference[what], left_out = read_states(reference_lines, what, chains, len(patterns))
        missing_reference += len(left_out)
    if missing or missing_reference:
        check.abort(f"the runs left out {len(missing) + missing_reference} chain states, see the logs in {folder}")

    # COMPARISON
    # A flop behind a closed clock gate holds its loaded bit, so only the flops that the pulse reaches
    # test their data paths and the chain order.
    compared = 0
    wrong = 0
    unknown = 0
    reported = 0
    unforeseen = 0
    ever_clocked = set()
    changed_on = dict.fromkeys(domains, 0)
    foreseen = opened(patterns)
    for index, pattern in enumerate(patterns):
        clock = pattern.clock
        expected = {place for group in foreseen[index] for place in groups[group]}
        changed = 0
        clocked = 0
        pattern_wrong = 0
        pattern_unknown = 0
        for chain in range(width):
            key = (index, chain)
            load = "".join(str(bit) for bit in pattern.loads[chain])
            if reference["LOADED"][key] != load:
                check.abort(f"the reference run did not load chain {chain} in pattern {index}")
            edges = reference["CLOCKED"][key]
            if "1" in edges and chains[chain][0][1] != clock:
                check.miss(f"the capture of pattern {index} on {clock} clocked flops of {chains[chain][0][1]} "
                           f"chain {chain}")
            clocked += edges.count("1")
            ever_clocked.update((chain, position) for position, edge in enumerate(edges) if edge == "1")
            unforeseen += sum((edge == "1") != ((chain, position) in expected)
                              for position, edge in enumerate(edges) if (chain, position) in group_of)
            for position, (got, want) in enumerate(zip(captured[key], reference["CAPTURED"][key])):
                compared += 1
                if got not in "01" or want not in "01":
                    pattern_unknown += 1
                elif got != want:
                    pattern_wrong += 1
                else:
                    changed += want != load[position]
                    continue
                if reported < 10:
                    reported += 1
                    flop = unescape(chains[chain][position][2])
                    check.miss(f"pattern {index} ({clock}): chain {chain} position {position + 1} {flop} "
                               f"captured {got}, next state {want}")
        kind = f"planned for {len(pattern.planned)} groups" if pattern.planned else "random"
        print(f"pattern {index} capture on {clock:4} ({kind}): {len(flops)} flops compared, {clocked} clocked, "
              f"{changed} changed, {pattern_wrong} wrong, {pattern_unknown} unknown")
        if clock in changed_on:
            changed_on[clock] += changed
        wrong += pattern_wrong
        unknown += pattern_unknown

    for clock, changed in changed_on.items():
        if changed == 0:
            check.miss(f"no capture on {clock} changed a flop")
    if wrong or unknown:
        check.miss(f"{wrong} captured bits differ from the next state and {unknown} are unknown, "
                   f"of {compared} compared")
    # The gate model plans the patterns and gives the reasons below, so it must foresee every edge.
    if unforeseen:
        check.miss(f"the gate model foresaw {unforeseen} capture edges wrongly, over all patterns")

    # FLOPS NEVER CLOCKED
    # A flop whose gates cannot open is listed with the reason. Any other flop left out fails the check.
    faults = {places[flop]: fault for fault, flops in unplanned.items() for flop in flops}
    reasons = {}
    unexplained = 0
    for chain in range(width):
        for position, _, flop in chains[chain]:
            place = (chain, position - 1)
            if place in ever_clocked:
                continue
            group = group_of.get(place)
            result = outcome.get(group)
            if place in faults:
                reason = faults[place]
            elif group in opened_in:
                reason = f"the gate model opened its clock gates in pattern {opened_in[group]}"
            elif result is False:
                if group not in reasons:
                    reasons[group] = explain(circuit, enables, group[1], arguments.backtracks)
                print(f"never clocked: chain {chain} position {position} {unescape(flop)}: {reasons[group]}")
                continue
            elif result is None:
                reason = f"no load was found within {arguments.backtracks} backtracks"
            else:
                reason = f"no pattern was left within {arguments.most_patterns} planned ones"
            unexplained += 1
            print(f"never clocked: chain {chain} position {position} {unescape(flop)}: {reason}")
    if unexplained:
        check.miss(f"{unexplained} flops never took a capture edge without a proof that none can reach them")

    captures = ", ".join(f"{sum(pattern.clock == clock for pattern in patterns)} on {clock}" for clock in domains)
    check.figure("scan_capture_chains", width)
    check.figure("scan_capture_patterns", f"{len(patterns)} ({captures}; {planned} planned)")
    check.figure("scan_capture_flops", len(flops))
    check.figure("scan_capture_flops_clocked", f"{len(ever_clocked)}/{len(flops)}")
    check.figure("scan_capture_flops_never_clocked", len(flops) - len(ever_clocked))
    check.figure("scan_capture_bits_compared", compared)
    check.figure("scan_capture_pin_resets", f"{len(pulsed)} ({pin_reset} before each capture on {pin_reset_clock})")
    check.figure("scan_capture_mismatches", wrong + unknown)
    check.finish()


if __name__ == "__main__":
    main()
