#!/usr/bin/env python3
import argparse
import re
import subprocess
from pathlib import Path

from layout_files import Check


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL: no control output may be "
                                                 "unknown after both resets.")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files in compile order")
    parser.add_argument("--include", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[], help="models of the kit cells and SRAMs that the RTL uses")
    parser.add_argument("--bench", default=str(Path(__file__).with_name("four_state_tb.sv")))
    parser.add_argument("--top", default="snc_router", help="module of the design, which the bench instantiates as dut")
    parser.add_argument("--simulator", required=True, help="the project's simulation command")
    parser.add_argument("--work", default="build/snc_router/targets/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    check = Check("four_state")
    if not arguments.rtl:
        check.abort("no RTL files given")
    missing = [path for path in arguments.rtl + arguments.models + [arguments.bench] if not Path(path).is_file()]
    if missing:
        check.abort(f"missing {missing[0]}")

    folder = Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    # The bench names the block's module, which a derivative of the block renames.
    bench_text = Path(arguments.bench).read_text()
    instances = re.findall(r"^\s*(\w+) dut \(", bench_text, re.M)
    if len(instances) != 1:
        check.abort(f"the bench instantiates dut {len(instances)} times")
    bench = folder / "four_state_tb.sv"
    bench.write_text(re.sub(r"^(\s*)\w+ dut \(", lambda match: f"{match.group(1)}{arguments.top} dut (", bench_text,
                            flags=re.M))
    files = folder / "files.f"
    files.write_text("\n".join([f"+incdir+{path}" for path in arguments.include] + arguments.models
                               + arguments.rtl + [str(bench)]) + "\n")
    log = folder / "simulation.log"
    command = [*arguments.simulator.split(), "--top", "four_state_tb", "--files", str(files)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        check.abort(f"the simulation timed out after {arguments.timeout} s, see {log}")

    summary = None
    for line in log.read_text().splitlines():
        if line.startswith("UNKNOWN "):
            print(line)
        match = re.match(r"^FOUR STATE samples (\d+) unknown (\d+)$", line.strip())
        if match:
            summary = tuple(int(value) for value in match.groups())
    if status != 0 or summary is None or summary[0] == 0:
        check.abort(f"the simulation stopped (exit {status}) before its summary, see {log}")

    samples, unknown = summary
    print(f"{samples} samples of the control outputs after both resets")
    check.figure("unknown_control_samples", unknown)
    if unknown:
        check.miss(f"{unknown} of {samples} samples of control outputs were unknown")
    check.finish()


if __name__ == "__main__":
    main()
