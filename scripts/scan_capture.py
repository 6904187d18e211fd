#!/usr/bin/env python3
import argparse
import json
import random
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import Check, read_scan, run_bench, unescape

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


def main():
    parser = argparse.ArgumentParser(description="Capture random patterns through every scan chain of a netlist "
                                                 "and compare them with the netlist's own next state.")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="the project's simulation command")
    parser.add_argument("--design", default="design.json", help="clocks, their periods and resets")
    parser.add_argument("--top", default="snc_router")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM masters, whose read data is set")
    parser.add_argument("--macro-output", default="rd_out")
    parser.add_argument("--captures", nargs="+", default=["clk", "clk", "clk", "hclk"] * 2,
                        help="the clock pulsed in each capture, one pattern each")
    parser.add_argument("--shift-period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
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

    # BENCH
    held = {reset["port"]: "1'b0" if reset["active"] == "high" else "1'b1" for reset in resets}
    held.update({"test_mode": "1'b1", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"})
    held.update({clock: clock for clock in periods})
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

    # Patterns come from a fixed seed, and both runs read the same words.
    generator = random.Random(arguments.seed)
    lengths = [len(chains[chain]) for chain in range(width)]
    longest = max(lengths)
    patterns = len(arguments.captures)
    loads = [[[generator.getrandbits(1) for _ in range(length)] for length in lengths] for _ in range(patterns)]
    stimulus = []
    pulses = []
    for pattern, clock in enumerate(arguments.captures):
        settings = [f"port_{name} = {literal(bits, generator.getrandbits(bits))};" for name, bits in inputs.items()]
        settings += [f"dut.{verilog_name(name)}.{arguments.macro_output} = "
                     f"{literal(macro_widths[masters[name]], generator.getrandbits(macro_widths[masters[name]]))};"
                     for name in macros]
        stimulus.append(f"      {pattern}: begin\n" + "".join(f"        {line}\n" for line in settings) + "      end")
        pulses.append(f"      {pattern}: begin\n        {clock} = 1'b1;\n        #({periods[clock] / 2});\n"
                      f"        {clock} = 1'b0;\n      end")

    def word(bits):
        return literal(longest, sum(bit << index for index, bit in enumerate(bits)))

    common = dict(
        patterns=patterns, chains=width, longest=longest, lengths=", ".join(map(str, lengths)),
        loads=",\n".join("    '{" + ", ".join(word(bits) for bits in load) + "}" for load in loads),
        clock_declarations="\n".join(f"  logic {clock} = 1'b0;" for clock in periods),
        port_declarations="\n".join(f"  logic [{bits - 1}:0] port_{name} = '0;" for name, bits in inputs.items()),
        top=arguments.top, connections=",\n".join(connections), half_period=arguments.shift_period_ns / 2,
        clocks_high="\n".join(f"    {clock} = 1'b1;" for clock in periods),
        clocks_low="\n".join(f"    {clock} = 1'b0;" for clock in periods),
        stimulus="\n".join(stimulus), pulses="\n".join(pulses))
    flops = [(chain, position, verilog_name(flop)) for chain in range(width) for position, _, flop in chains[chain]]
    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    benches = {
        "capture": CAPTURE_BENCH.format(bench="scan_capture_tb", **common),
        "reference": REFERENCE_BENCH.format(
            bench="scan_reference_tb", **common,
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

    captured, missing = read_states(capture_lines, "CAPTURED", chains, patterns)
    missing_reference = 0
    reference = {}
    for what in ("LOADED", "CAPTURED", "CLOCKED"):
        reference[what], left_out = read_states(reference_lines, what, chains, patterns)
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
    ever_clocked = set()
    changed_on = dict.fromkeys(domains, 0)
    for pattern, clock in enumerate(arguments.captures):
        changed = 0
        clocked = 0
        pattern_wrong = 0
        pattern_unknown = 0
        for chain in range(width):
            key = (pattern, chain)
            load = "".join(str(bit) for bit in loads[pattern][chain])
            if reference["LOADED"][key] != load:
                check.abort(f"the reference run did not load chain {chain} in pattern {pattern}")
            edges = reference["CLOCKED"][key]
            if "1" in edges and chains[chain][0][1] != clock:
                check.miss(f"the capture of pattern {pattern} on {clock} clocked flops of {chains[chain][0][1]} "
                           f"chain {chain}")
            clocked += edges.count("1")
            ever_clocked.update((chain, index) for index, edge in enumerate(edges) if edge == "1")
            for index, (got, want) in enumerate(zip(captured[key], reference["CAPTURED"][key])):
                compared += 1
                if got not in "01" or want not in "01":
                    pattern_unknown += 1
                elif got != want:
                    pattern_wrong += 1
                else:
                    changed += want != load[index]
                    continue
                if reported < 10:
                    reported += 1
                    flop = unescape(chains[chain][index][2])
                    check.miss(f"pattern {pattern} ({clock}): chain {chain} position {index + 1} {flop} "
                               f"captured {got}, next state {want}")
        print(f"pattern {pattern} capture on {clock:4}: {len(flops)} flops compared, {clocked} clocked, "
              f"{changed} changed, {pattern_wrong} wrong, {pattern_unknown} unknown")
        changed_on[clock] += changed
        wrong += pattern_wrong
        unknown += pattern_unknown

    for clock, changed in changed_on.items():
        if changed == 0:
            check.miss(f"no capture on {clock} changed a flop")
    if wrong or unknown:
        check.miss(f"{wrong} captured bits differ from the next state and {unknown} are unknown, "
                   f"of {compared} compared")
    captures = ", ".join(f"{arguments.captures.count(clock)} on {clock}" for clock in domains)
    check.figure("scan_capture_chains", width)
    check.figure("scan_capture_patterns", f"{patterns} ({captures})")
    check.figure("scan_capture_flops", len(flops))
    check.figure("scan_capture_flops_clocked", f"{len(ever_clocked)}/{len(flops)}")
    check.figure("scan_capture_bits_compared", compared)
    check.figure("scan_capture_mismatches", wrong + unknown)
    check.finish()


if __name__ == "__main__":
    main()
