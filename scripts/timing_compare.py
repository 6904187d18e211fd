#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}

# Records of the sign-off facts file that carry no path slack
OTHER_RECORDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "included", "loaded", "macro_pin", "nearest",
                 "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink",
                 "unannotated", "warning", "width"}

# The flow's own timing of the final database, read as the last stage reads it
SESSION = """source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
load_checkpoint
read_corners
foreach scene {{slow fast}} {{
    read_spef -corner $scene {spef}
}}
endpoint_slacks {slacks}
path_slacks {pairs} {paths}
"""


class Faults(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Faults(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Faults(f"{where}: '{text}' is no finite slack")
    return value


def keep_worst(table, key, slack, start):
    if key not in table or slack < table[key][0]:
        table[key] = (slack, start)


# Sign-off slack in ps of every endpoint, by side, in one mode and corner
def read_signoff(path):
    if not path.is_file():
        raise Faults(f"{path}: missing report")
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    faults = []
    with open(path) as file:
        for count, line in enumerate(file, 1):
            where = f"{path}:{count}"
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            try:
                if ended:
                    raise Faults(f"{where}: a line after the end record")
                if kind == "slack":
                    if len(words) != 7 or words[1] not in CHECKS or words[3] not in ("0", "1") or not words[5]:
                        raise Faults(f"{where}: cannot read '{line.strip()}'")
                    keep_worst(slacks[words[1]], words[5], number(words[4], where) * 1000, words[6] or "-")
                elif kind == "worst":
                    if len(words) != 3 or words[1] not in CHECKS:
                        raise Faults(f"{where}: cannot read '{line.strip()}'")
                    worst[words[1]] = number(words[2], where) * 1000
                elif kind == "end" and len(words) == 1:
                    ended = True
                elif kind not in OTHER_RECORDS:
                    raise Faults(f"{where}: cannot read '{line.strip()}'")
            except Faults as fault:
                faults.append(str(fault))
    if not ended:
        faults.append(f"{path}: no end record, the report is cut short")
    for side, check in CHECKS.items():
        if not slacks[side]:
            faults.append(f"{path}: no {check} slack")
        elif side not in worst:
            faults.append(f"{path}: no worst {check} slack")
        elif abs(min(slack for slack, _ in slacks[side].values()) - worst[side]) > 0.001:
            faults.append(f"{path}: the worst {check} slack {worst[side]:.3f} ps is not that of its endpoints")
    if faults:
        raise Faults("\n".join(faults))
    return slacks


# Lines of tab-separated words, each line read by the given function
def read_lines(path, columns, read):
    if not path.is_file():
        raise Faults(f"{path}: missing report")
    faults = []
    with open(path) as file:
        for count, line in enumerate(file, 1):
            words = line.rstrip("\n").split("\t")
            where = f"{path}:{count}"
            try:
                if len(words) != columns or words[1] not in CHECKS or not all(words[:4]):
                    raise Faults(f"{where}: cannot read '{line.strip()}'")
                read(words, where)
            except Faults as fault:
                faults.append(str(fault))
    if faults:
        raise Faults("\n".join(faults))


# The flow's slack in ps of every endpoint, by scene and side
def read_flow(path):
    slacks = {}
    read_lines(path, 5, lambda words, where: keep_worst(slacks.setdefault((words[0], words[1]), {}), words[2],
                                                        number(words[3], where), words[4] or "-"))
    if not slacks:
        raise Faults(f"{path}: no slacks")
    return slacks


# The flow's slack in ps of the worst path from a start point to an endpoint
def read_paths(path):
    slacks = {}

    def read(words, where):
        slacks[tuple(words[:4])] = None if words[4] == "none" else number(words[4], where)

    read_lines(path, 5, read)
    return slacks


def run_session(command, spef, pairs, output):
    if not spef.is_file():
        raise Faults(f"{spef}: missing parasitics")
    pair_file = output / "pairs.tsv"
    pair_file.write_text("".join("\t".join(pair) + "\n" for pair in pairs))
    slacks = output / "flow_slacks.tsv"
    paths = output / "path_slacks.tsv"
    for stale in (slacks, paths):
        stale.unlink(missing_ok=True)
    script = output / "session.tcl"
    script.write_text(SESSION.format(spef=spef, slacks=slacks, pairs=pair_file, paths=paths))
    log = output / "session.log"
    with open(log, "w") as file:
        status = subprocess.run(command.split() + [str(script)], stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Faults(f"the timing session ended with {status}, see {log}")
    return slacks, paths


def main():
    parser = argparse.ArgumentParser(description="Slack of sign-off's worst endpoints in the layout flow's own timing.")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", action="append", required=True, metavar="SCENE=CORNER",
                        help="the flow's scene and sign-off's corner, slow first, then fast")
    parser.add_argument("--session", help="command that runs a timing script in the flow's environment")
    parser.add_argument("--spef", type=Path, help="the flow's final parasitics, for the session")
    parser.add_argument("--flow-slacks", type=Path, help="slacks written by endpoint_slacks, in place of a session")
    parser.add_argument("--path-slacks", type=Path, help="slacks written by path_slacks, with --flow-slacks")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--flag-ps", type=float, default=25.0)
    arguments = parser.parse_args()

    corners = [pair.split("=", 1) for pair in arguments.corner]
    if len(corners) != 2 or any(len(pair) != 2 for pair in corners):
        parser.error("give --corner twice, as SCENE=CORNER, slow first")
    if not arguments.flow_slacks and not (arguments.session and arguments.spef):
        parser.error("give --flow-slacks, or --session with --spef")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # SIGN-OFF
    # Each corner's report holds both setup and hold, so all four tables are made.
    faults = []
    tables = []
    for mode in arguments.modes:
        for scene, corner in corners:
            report = arguments.signoff / "timing" / mode / corner / "sta.tsv"
            try:
                signoff = read_signoff(report)
            except Faults as fault:
                faults.extend(str(fault).splitlines())
                continue
            for side in CHECKS:
                worst = sorted(signoff[side].items(), key=lambda item: (item[1][0], item[0]))
                tables.append((mode, corner, scene, side, worst[:arguments.count], signoff[side]))

    # FLOW
    pairs = sorted({(scene, side, start, endpoint) for _, _, scene, side, rows, _ in tables
                    for endpoint, (_, start) in rows if start != "-"})
    try:
        if arguments.flow_slacks:
            flow = read_flow(arguments.flow_slacks)
            paths = read_paths(arguments.path_slacks) if arguments.path_slacks else {}
        else:
            slack_file, path_file = run_session(arguments.session, arguments.spef, pairs, arguments.out)
            flow = read_flow(slack_file)
            paths = read_paths(path_file)
    except Faults as fault:
        for line in str(fault).splitlines() + faults:
            print(f"error: {line}")
        print("FAIL timing_compare: could not run")
        sys.exit(1)

    # TABLES
    lines = [f"gap = flow - sign-off in ps, * over {arguments.flag_ps:g} ps; same path: the flow's slack from "
             "sign-off's start point"]
    rows_out = ["mode\tcorner\tcheck\tendpoint\tsignoff_ps\tflow_ps\tgap_ps\tsame_path_ps\tstartpoint\tflow_startpoint"]
    flagged = 0
    for mode, corner, scene, side, rows, everything in tables:
        timed = flow.get((scene, side))
        if timed is None:
            faults.append(f"the flow's timing has no {CHECKS[side]} slack at the {scene} corner")
            continue
        flow_end, (flow_worst, flow_start) = min(timed.items(), key=lambda item: item[1][0])
        there = everything.get(flow_end)
        there = f"{there[0]:.1f} ps" if there else "no check"
        lines.append("")
        lines.append(f"{mode} {corner} {CHECKS[side]}: sign-off worst {rows[0][1][0]:.1f} ps at {rows[0][0]}; "
                     f"flow worst {flow_worst:.1f} ps at {flow_end} from {flow_start}, sign-off there {there}")
        lines.append(f"{'endpoint':48} {'sign-off':>8} {'flow':>8} {'gap':>7} {'same path':>9}  start point")
        for endpoint, (slack, start) in rows:
            if endpoint not in timed:
                faults.append(f"{mode} {corner}: {endpoint} has no {CHECKS[side]} slack in the flow's timing")
                continue
            flow_slack, other = timed[endpoint]
            gap = flow_slack - slack
            same = paths.get((scene, side, start, endpoint), None)
            same_text = "-" if same is None else f"{same:.1f}"
            mark = " *" if abs(gap) > arguments.flag_ps else ""
            flagged += bool(mark)
            start_text = start if other == start else f"{start} (flow: {other})"
            lines.append(f"{endpoint:48} {slack:8.1f} {flow_slack:8.1f} {gap:7.1f} {same_text:>9}  {start_text}{mark}")
            rows_out.append("\t".join([mode, corner, CHECKS[side], endpoint, f"{slack:.1f}", f"{flow_slack:.1f}",
                                       f"{gap:.1f}", same_text, start, other]))

    text = "\n".join(lines) + "\n"
    (arguments.out / "timing_compare.txt").write_text(text)
    (arguments.out / "timing_compare.tsv").write_text("\n".join(rows_out) + "\n")
    print(text, end="")
    if faults:
        print()
        for fault in faults:
            print(f"error: {fault}")
        print(f"FAIL timing_compare: {len(faults)} faults")
        sys.exit(1)
    print(f"\n{len(rows_out) - 1} endpoints compared, {flagged} with a gap over {arguments.flag_ps:g} ps")
    print("PASS timing_compare")


if __name__ == "__main__":
    main()
