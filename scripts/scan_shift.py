#!/usr/bin/env python3
import argparse
import re
import subprocess
from pathlib import Path

from layout_files import Check, read_scan

# Bits shifted through each chain after the longest one is full
EXTRA_BITS = 64

BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [{ports}-1:0] scan_out;
  logic pattern [CHAINS][CYCLES+1];
  int   checked [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];

  // Both clocks shift together at the shift period. Resets stay released, since test_mode hands
  // rst_n straight to the flops.
  always #({half_period}) clk = ~clk;

  {top} dut (
{connections}
  );

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= CYCLES; k++)
        pattern[c][k] = $urandom_range(1);
      first_mismatch[c] = -1;
    end
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][1];

    // The bit in front of edge k leaves the chain after edge k + LENGTH - 1, inverted once for
    // every SDFH flop on the way, since the chain runs through their QN outputs.
    for (int k = 1; k <= CYCLES; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c]) begin
          logic expected;
          expected = pattern[c][k - LENGTH[c] + 1] ^ logic'(LENGTH[c] % 2);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0)
              first_mismatch[c] = k;
          end
        end
        if (k < CYCLES)
          scan_in[c] = pattern[c][k + 1];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("CHAIN %0d length %0d checked %0d mismatches %0d first %0d",
               c, LENGTH[c], checked[c], mismatches[c], first_mismatch[c]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch stage")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="the project's simulation command")
    parser.add_argument("--top", default="snc_router")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--work", default="build/snc_router/targets/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    check = Check("scan_shift")
    try:
        chains, ports, _, width = read_scan(arguments.netlist, arguments.chains, arguments.top)
    except (OSError, ValueError) as error:
        check.abort(error)
    for chain, flops in chains.items():
        if len(flops) > arguments.max_length:
            check.miss(f"chain {chain} holds {len(flops)} flops, over {arguments.max_length}")

    # BENCH
    held = {"rst_n": "1'b1", "hresetn": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1",
            "clk": "clk", "hclk": "clk", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in held:
            connections.append(f"    .{name}({held[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lengths = [len(chains[chain]) for chain in range(width)]
    cycles = max(lengths) + EXTRA_BITS
    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(chains=width, lengths=", ".join(map(str, lengths)), cycles=cycles, ports=width,
                                  half_period=arguments.period_ns / 2, top=arguments.top,
                                  connections=",\n".join(connections)))
    files = folder / "files.f"
    files.write_text("\n".join([*arguments.models, arguments.netlist, str(bench)]) + "\n")

    # SIMULATION
    log = folder / "simulation.log"
    command = [*arguments.simulator.split(), "--top", "scan_shift_tb", "--files", str(files), "--gates"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        check.abort(f"the simulation timed out after {arguments.timeout} s, see {log}")

    results = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+)$", line.strip())
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.strip() == "SHIFT DONE":
            done = True
    if status != 0 or not done or sorted(results) != list(range(width)):
        check.abort(f"the simulation stopped (exit {status}) before every chain was judged, see {log}")

    flushed = 0
    for chain in range(width):
        length, checked, mismatches, first = results[chain]
        domain = chains[chain][0][1]
        print(f"chain {chain:2d} {domain:5} {length:4d} flops: {checked} bits out, {mismatches} wrong")
        if checked < EXTRA_BITS or mismatches:
            check.miss(f"chain {chain} ({length} flops) gave {mismatches} wrong bits of {checked}, "
                       f"the first after edge {first}")
        else:
            flushed += 1
    check.figure("scan_chains_shifted", f"{flushed}/{width}")
    check.finish()


if __name__ == "__main__":
    main()
