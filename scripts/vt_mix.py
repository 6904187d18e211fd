#!/usr/bin/env python3
import argparse
import re
from collections import Counter

from layout_files import Check, read_def, read_lef

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed standard cells.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    check = Check("vt_mix")
    try:
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
    except (OSError, ValueError) as error:
        check.abort(error)

    # Taps, fill and decap are left out, and so are the SRAMs.
    counts = Counter()
    left_out = Counter()
    for name, (master, location, _) in layout.components.items():
        lef = masters.get(master)
        if lef is None:
            check.abort(f"{name}: no LEF macro {master}")
        if location is None:
            check.abort(f"{name} is not placed")
        if lef.kind == "BLOCK" or PHYSICAL.match(master):
            left_out[master.split("_")[0] if lef.kind != "BLOCK" else "macro"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            check.abort(f"{name}: no flavour in the cell name {master}")
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        check.abort("no standard cells in the layout")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:5} {counts[flavour]:7d} {100 * counts[flavour] / total:6.2f}%")
    print(f"left out: {', '.join(f'{count} {kind}' for kind, count in sorted(left_out.items())) or 'nothing'}")

    share = 100 * counts["SLVT"] / total
    check.figure("slvt_pct", share)
    if share > arguments.limit_pct:
        check.miss(f"SLVT is {share:.2f}% of {total} cells, over {arguments.limit_pct}%")
    check.finish()


if __name__ == "__main__":
    main()
