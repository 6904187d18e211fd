#!/usr/bin/env python3
import argparse
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import Check, run_bench

GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MIN_ANNOTATED_PCT = 95.0

DUMP = """\
module activity_dump;
  initial begin
    $dumpfile("{vcd}");
    $dumpvars(1, {bench}.{dut});
  end
endmodule
"""

SESSION = """\
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
{parasitics}
set_propagated_clock [all_clocks]
read_vcd -scope {bench}/{dut} {vcd}
report_activity_annotation
report_power -digits 5
{commands}puts "END"
"""


# NETLIST

def read_pins(path, top):
    """Cell pins and the net bit on each, from a flat netlist."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*", "", file.read())
    module = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    pins = {}
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign|supply0|supply1)\b", statement):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        instance = match.group(2).lstrip("\\")
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", match.group(3)):
            if not value:
                continue
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin} [{len(bits) - 1 - index}]"] = bit.lstrip("\\").strip()
            else:
                connections[pin] = value.lstrip("\\").strip()
        pins[instance] = connections
    return pins


# ACTIVITY

def identifier(number):
    text = ""
    while number:
        number, digit = divmod(number, 94)
        text += chr(33 + digit)
    return text


def window_vcd(source, target, pins, bench, dut, start_ns, end_ns):
    """Cuts a net-level dump to the window and gives every cell pin its net's identifier."""
    scalars = {}
    vectors = {}
    header = []
    with open(source) as file:
        for line in file:
            if line.startswith("$enddefinitions"):
                break
            header.append(line)
        words = " ".join(header).split()
        timescale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", " ".join(header))
        if not timescale:
            raise ValueError(f"{source}: no timescale")
        tick_ns = int(timescale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[
            timescale.group(2)]
        for match in re.finditer(r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+):(\d+)\])?\s+\$end",
                                 " ".join(words)):
            width, code, name, msb, lsb = match.groups()
            name = name.lstrip("\\")
            if int(width) == 1 and msb is None:
                scalars[name] = code
            elif msb is not None:
                vectors[code] = (name, int(msb), int(lsb))
        if not scalars:
            raise ValueError(f"{source}: no nets in the dump")

        # Each bit of a vector gets an identifier of its own for the cell pins on it.
        taken = set(scalars.values()) | set(vectors)
        fresh = (code for number in range(1, 1 << 30) for code in [identifier(number)] if code not in taken)
        bit_codes = {}
        vector_bits = {}
        for code, (name, msb, lsb) in vectors.items():
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bit_codes[f"{name}[{bit}]"] = vector_bits[(code, bit)] = next(fresh)
        codes = dict(scalars)
        codes.update(bit_codes)

        start = round(start_ns / tick_ns)
        end = round(end_ns / tick_ns)
        values = {}
        time = 0
        unknown = set()
        with open(target, "w") as output:
            output.write(f"$timescale {timescale.group(1)} {timescale.group(2)} $end\n")
            output.write(f"$scope module {bench} $end\n$scope module {dut} $end\n")
            output.write("".join(line for line in header if line.lstrip().startswith("$var")))
            for instance, connections in pins.items():
                entries = [(pin, codes[net]) for pin, net in connections.items() if net in codes]
                unknown.update(net for net in connections.values() if net not in codes and "'" not in net)
                if entries:
                    output.write(f"$scope module {instance} $end\n")
                    output.write("".join(f"$var wire 1 {code} {pin} $end\n" for pin, code in entries))
                    output.write("$upscope $end\n")
            output.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")

            def change(code, value):
                if code in vectors:
                    name, msb, lsb = vectors[code]
                    width = abs(msb - lsb) + 1
                    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                    lines = [f"b{value} {code}\n"]
                    for index, bit_value in enumerate(value):
                        bit = max(msb, lsb) - index if msb >= lsb else min(msb, lsb) + index
                        bit_code = vector_bits[(code, bit)]
                        if values.get(bit_code) != bit_value:
                            values[bit_code] = bit_value
                            lines.append(f"{bit_value}{bit_code}\n")
                    values[code] = value
                    return lines
                values[code] = value
                return [f"{value}{code}\n"]

            opened = False
            for line in file:
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    if time > end:
                        break
                    if time >= start and not opened:
                        output.write(f"#{start}\n$dumpvars\n")
                        for code, value in list(values.items()):
                            output.write(f"b{value} {code}\n" if code in vectors else f"{value}{code}\n")
                        output.write("$end\n")
                        opened = True
                    if opened and time > start:
                        output.write(f"{line}\n")
                    continue
                if line[0] in "bB":
                    value, code = line[1:].split()
                elif line[0] in "01xzXZ":
                    value, code = line[0].lower(), line[1:]
                else:
                    raise ValueError(f"{source}: cannot read '{line[:60]}'")
                lines = change(code, value)
                if opened:
                    output.write("".join(lines))
            if not opened or time < end:
                raise ValueError(f"{source}: the dump ends at {time * tick_ns:.1f} ns, before the window "
                                 f"{start_ns}..{end_ns} ns")
            output.write(f"#{end}\n")
    return unknown


# RUNS

def simulate(arguments, test, folder):
    vcd = folder / f"{test}.net.vcd"
    dump = folder / "activity_dump.sv"
    dump.write_text(DUMP.format(vcd=vcd.resolve(), bench=arguments.bench_top, dut=arguments.dut))
    files = folder / "files.f"
    files.write_text("\n".join([*arguments.models, arguments.netlist, *arguments.bench, str(dump)]) + "\n")
    log = folder / f"{test}.log"
    command = [*arguments.simulator.split(), "--top", arguments.bench_top, "--top", "activity_dump",
               "--files", str(files), "--gates", f"+test={test}"]
    lines = run_bench(command, log, arguments.timeout, f"{test} on the netlist")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(lines), re.M))
    if "steady_start_ns" not in figures or "steady_end_ns" not in figures:
        raise RuntimeError(f"{test}: the bench printed no steady window, see {log}")
    return vcd, float(figures["steady_start_ns"]), float(figures["steady_end_ns"])


def liberty_files(directory, corner, macro_liberty):
    files = []
    for group, date in GROUPS.items():
        for flavour in FLAVOURS:
            path = Path(directory) / f"asap7sc7p5t_{group}_{flavour}_{CORNERS[corner]}_nldm_{date}.lib"
            files.append(str(path if path.exists() else path.with_name(path.name + ".gz")))
    return files + macro_liberty


def power(arguments, test, vcd, folder, commands=""):
    if arguments.spef:
        parasitics = f"read_spef {arguments.spef}"
    else:
        parasitics = "# no parasitics: wire loads are left out"
    script = folder / f"{test}.power.tcl"
    script.write_text(SESSION.format(
        lefs=" ".join(arguments.lef), libraries=" ".join(liberty_files(arguments.liberty_dir, arguments.corner,
                                                                        arguments.macro_liberty)),
        netlist=arguments.netlist, top=arguments.top, sdc=arguments.sdc, parasitics=parasitics,
        bench=arguments.bench_top, dut=arguments.dut, vcd=vcd, commands=commands))
    log = folder / f"{test}.power.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run([arguments.openroad, "-no_splash", "-exit", str(script)], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{test}: the power session timed out after {arguments.timeout} s, see {log}")
    text = log.read_text()
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", text, re.M)
        if match:
            groups[name] = float(match.group(4))
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if status != 0 or len(groups) != 6 or not annotated or not unannotated or "\nEND" not in text:
        raise RuntimeError(f"{test}: the power report is incomplete (exit {status}), see {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100 * int(annotated.group(1)) / pins if pins else 0.0
    return groups, share


def add_session_arguments(parser):
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", help="parasitics of the final layout")
    parser.add_argument("--no-spef", action="store_true", help="allow a run without parasitics")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--corner", default="typical", choices=CORNERS)
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files")
    parser.add_argument("--bench-top", default="snc_router_tb")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--top", default="snc_router")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="the project's simulation command")
    parser.add_argument("--idle", default="idle")
    parser.add_argument("--quarter", default="quarter")
    parser.add_argument("--full", default="workload")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600)


def run_loads(arguments, check, pins, commands=""):
    """Simulates each load, cuts its dump to the steady window and runs its power session."""
    # The simulations run one at a time, since each takes the thread limit, and the power sessions together.
    tests = (arguments.idle, arguments.quarter, arguments.full)
    windows = {}
    try:
        for test in tests:
            folder = Path(arguments.work) / test
            folder.mkdir(parents=True, exist_ok=True)
            vcd, start_ns, end_ns = simulate(arguments, test, folder)
            window = folder / f"{test}.window.vcd"
            unknown = window_vcd(vcd, window, pins, arguments.bench_top, arguments.dut, start_ns, end_ns)
            vcd.unlink()
            if unknown:
                check.abort(f"{test}: {len(unknown)} nets of the netlist are not in the dump, "
                            f"such as {sorted(unknown)[0]}")
            windows[test] = (window, start_ns, end_ns)
        with ThreadPoolExecutor(max_workers=len(tests)) as pool:
            reports = dict(zip(tests, pool.map(
                lambda test: power(arguments, test, windows[test][0], Path(arguments.work) / test, commands),
                tests)))
    except (OSError, ValueError, RuntimeError) as error:
        check.abort(error)
    return tests, windows, reports


# The netlist's cell pins, once the parasitics are settled: a run without them must say so.
def netlist_pins(arguments, check):
    if not arguments.spef and not arguments.no_spef:
        check.abort("no SPEF given")
    if not arguments.spef:
        print("note: no parasitics, so wire switching power is left out")
    try:
        return read_pins(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        check.abort(error)


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load standard-cell power against full load.")
    add_session_arguments(parser)
    parser.add_argument("--idle-max-pct", type=float, default=15.0)
    parser.add_argument("--quarter-max-pct", type=float, default=40.0)
    parser.add_argument("--work", default="build/snc_router/targets/power")
    arguments = parser.parse_args()

    check = Check("power_ratios")
    pins = netlist_pins(arguments, check)

    tests, windows, reports = run_loads(arguments, check, pins)

    standard = {}
    for test in tests:
        _, start_ns, end_ns = windows[test]
        groups, share = reports[test]
        if share < MIN_ANNOTATED_PCT:
            check.abort(f"{test}: only {share:.1f}% of the pins have activity from the dump")
        standard[test] = groups["Total"] - groups["Macro"] - groups["Pad"]
        print(f"{test:9} {start_ns:9.1f} to {end_ns:9.1f} ns: standard cells {1e3 * standard[test]:8.3f} mW "
              f"(clock network {1e3 * groups['Clock']:.3f} mW), SRAMs {1e3 * groups['Macro']:.3f} mW "
              f"left out, {share:.1f}% of pins annotated")
        check.figure(f"power_{test}_mw", 1e3 * standard[test])
    if standard[arguments.full] <= 0:
        check.abort("full-load power is not positive")

    idle = 100 * standard[arguments.idle] / standard[arguments.full]
    quarter = 100 * standard[arguments.quarter] / standard[arguments.full]
    check.figure("idle_power_pct", idle)
    check.figure("quarter_power_pct", quarter)
    if idle > arguments.idle_max_pct:
        check.miss(f"idle standard-cell power is {idle:.1f}% of full load, over {arguments.idle_max_pct}%")
    if quarter > arguments.quarter_max_pct:
        check.miss(f"quarter-load standard-cell power is {quarter:.1f}% of full load, over {arguments.quarter_max_pct}%")
    check.finish()


if __name__ == "__main__":
    main()
