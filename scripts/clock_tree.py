#!/usr/bin/env python3
import argparse
import os
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout_files import Check

# Liberty groups and dates of the kit, in each flavour
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

SESSION = """\
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_def {layout}
read_sdc {sdc}
{parasitics}
set_propagated_clock [all_clocks]

# SINKS
# Registers of the clock, and the clock pins of the SRAMs, which sit behind their own gates.
set sinks [dict create]
foreach pin [all_registers -clock {clock} -clock_pins] {{
    dict set sinks [get_full_name $pin] $pin
}}
foreach cell [get_cells *] {{
    if {{[lsearch -exact {{{macros}}} [get_property $cell ref_name]] >= 0}} {{
        dict set sinks [get_full_name $cell]/{macro_pin} [get_pins [get_full_name $cell]/{macro_pin}]
    }}
}}
puts "SINKS [dict size $sinks]"
dict for {{name pin}} $sinks {{
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts "SINK $name [expr {{$late eq {{}} ? {{none}} : $late}}] [expr {{$early eq {{}} ? {{none}} : $early}}]"
}}
puts "END"
"""


def liberty_files(directory, corner, macro_liberty):
    code = CORNERS[corner]
    files = []
    for group, date in GROUPS.items():
        for flavour in FLAVOURS:
            name = f"asap7sc7p5t_{group}_{flavour}_{code}_nldm_{date}.lib"
            path = Path(directory) / name
            files.append(path if path.exists() else path.with_name(name + ".gz"))
    return [str(path) for path in files] + macro_liberty


def run_corner(arguments, corner, spef, folder):
    libraries = liberty_files(arguments.liberty_dir, corner, arguments.macro_liberty)
    inputs = libraries + arguments.lef + [arguments.layout, arguments.sdc] + ([spef] if spef else [])
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        return corner, None, f"missing {missing[0]}"
    if spef:
        parasitics = f"read_spef {spef}"
    else:
        parasitics = f"source {arguments.rc_script}\nestimate_parasitics -placement"
    script = folder / f"{corner}.tcl"
    script.write_text(SESSION.format(lefs=" ".join(arguments.lef), libraries=" ".join(libraries),
                                     layout=arguments.layout, sdc=arguments.sdc, parasitics=parasitics,
                                     clock=arguments.clock, macros=" ".join(arguments.macros),
                                     macro_pin=arguments.macro_pin))
    log = folder / f"{corner}.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run([arguments.openroad, "-no_splash", "-exit", str(script)], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        return corner, None, f"timed out after {arguments.timeout} s, see {log}"

    sinks = {}
    expected = None
    ended = False
    for line in log.read_text().splitlines():
        words = line.split()
        if words[:1] == ["SINKS"]:
            expected = int(words[1])
        elif words[:1] == ["SINK"]:
            if len(words) != 4:
                return corner, None, f"unreadable line '{line}' in {log}"
            try:
                sinks[words[1]] = (float(words[2]), float(words[3]))
            except ValueError:
                sinks[words[1]] = None
        elif words[:1] == ["END"]:
            ended = True
    if status != 0 or not ended or expected is None or expected != len(sinks):
        return corner, None, f"the timer session stopped (exit {status}), see {log}"
    return corner, sinks, None


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of a clock at every corner.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--spef", action="append", default=[],
                        help="SPEF for every corner, or CORNER=PATH for one; without any, placement estimates")
    parser.add_argument("--estimate", action="store_true", help="allow placement estimates in place of SPEF")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeram7_256x32"])
    parser.add_argument("--macro-pin", default="clk")
    parser.add_argument("--rc-script", help="layer RC for placement estimates")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=CORNERS)
    parser.add_argument("--max-insertion-ps", type=float, default=350.0, help="at the slow corner")
    parser.add_argument("--max-skew-ps", type=float, default=80.0, help="at every corner")
    parser.add_argument("--work", default="build/snc_router/targets/clock_tree")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    check = Check("clock_tree")
    spef = {}
    for entry in arguments.spef:
        corner, _, path = entry.rpartition("=")
        spef[corner or "*"] = path
    if not spef and not (arguments.estimate and arguments.rc_script):
        check.abort("no SPEF given, and no --estimate with an --rc-script")
    if not spef:
        print("note: parasitics are placement estimates, not extracted")
    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=len(arguments.corners)) as pool:
        results = list(pool.map(lambda corner: run_corner(arguments, corner, spef.get(corner, spef.get("*")), folder),
                                arguments.corners))

    for corner, sinks, error in results:
        if error:
            check.abort(f"{corner}: {error}")
        if not sinks:
            check.abort(f"{corner}: clock {arguments.clock} has no sinks")
        unclocked = [name for name, arrival in sinks.items() if arrival is None]
        if unclocked:
            check.miss(f"{corner}: {len(unclocked)} sinks get no clock arrival, such as {unclocked[0]}")
        # Skew is the spread of the late arrivals. Early against late would add the derates' spread of
        # 10%, which the setup and hold checks already carry.
        arrivals = {name: arrival[0] for name, arrival in sinks.items() if arrival is not None}
        early = min(arrival[1] for arrival in sinks.values() if arrival is not None)
        latest = max(arrivals, key=arrivals.get)
        earliest = min(arrivals, key=arrivals.get)
        insertion = arrivals[latest]
        skew = insertion - arrivals[earliest]
        macros = [arrivals[name] for name in arrivals if name.endswith("/" + arguments.macro_pin)]
        print(f"{corner}: {len(arrivals)} sinks, {len(macros)} SRAM clock pins, latest {insertion:.1f} ps at {latest}, "
              f"earliest {arrivals[earliest]:.1f} ps at {earliest}")
        if macros:
            print(f"{corner}: SRAM clock pins from {min(macros):.1f} to {max(macros):.1f} ps")
        print(f"{corner}: earliest early arrival {early:.1f} ps, {insertion - early:.1f} ps below the latest late one")
        check.figure(f"clock_insertion_ps_{corner}", insertion)
        check.figure(f"clock_skew_ps_{corner}", skew)
        if corner == "slow" and insertion > arguments.max_insertion_ps:
            check.miss(f"insertion of {arguments.clock} is {insertion:.1f} ps at the slow corner, "
                       f"over {arguments.max_insertion_ps} ps")
        if skew > arguments.max_skew_ps:
            check.miss(f"skew of {arguments.clock} is {skew:.1f} ps at the {corner} corner, over {arguments.max_skew_ps} ps")
    if "slow" not in arguments.corners:
        check.miss("the slow corner, which holds the insertion limit, was not timed")
    check.finish()


if __name__ == "__main__":
    main()
