#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_stats.py : cell counts and threshold shares of a netlist
# ---------------------------------------------------------------------------
"""Count the cells of a structural netlist of the ASAP7 kit.

Taps, endcaps, fill and decap are physical only and are left out. The
threshold share counts standard cells, macros aside.
"""
import argparse
import collections
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\(", re.M)
STANDARD = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(path, macros):
    text = open(path).read()
    cells = collections.Counter()
    for match in INSTANCE.finditer(text):
        cells[match.group(1)] += 1
    stats = {"cells": 0, "flops": 0, "scan_flops": 0, "clock_gates": 0, "macros": 0,
             "RVT": 0, "LVT": 0, "SLVT": 0, "SRAM": 0, "unknown": {}}
    for name, number in cells.items():
        if name in macros:
            stats["macros"] += number
            continue
        standard = STANDARD.match(name)
        if not standard:
            if name not in ("module", "input", "output", "wire", "assign"):
                stats["unknown"][name] = number
            continue
        base, flavour = standard.groups()
        if PHYSICAL.match(base):
            continue
        stats["cells"] += number
        stats[FLAVOURS[flavour]] += number
        if FLOP.match(base):
            stats["flops"] += number
        if base.startswith("SDF"):
            stats["scan_flops"] += number
        if base.startswith("ICG"):
            stats["clock_gates"] += number
    if stats["cells"]:
        stats["slvt_pct"] = round(100.0 * stats["SLVT"] / stats["cells"], 2)
    return stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "fakeram7_128x64"])
    parser.add_argument("--json", help="also write the figures here")
    parser.add_argument("--max-slvt-pct", type=float)
    args = parser.parse_args()

    stats = count(args.netlist, set(args.macro))
    for key in ("cells", "flops", "scan_flops", "clock_gates", "macros", "RVT", "LVT", "SLVT", "slvt_pct"):
        print("%-12s %s" % (key, stats.get(key)))
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(stats, stream, indent=2)
    if stats["unknown"]:
        sys.exit("cell_stats.py: cells of no known library: %s" % sorted(stats["unknown"]))
    if not stats["cells"]:
        sys.exit("cell_stats.py: no cells in %s" % args.netlist)
    if args.max_slvt_pct is not None and stats["slvt_pct"] > args.max_slvt_pct:
        sys.exit("cell_stats.py: SLVT share %.2f%% is over %.2f%%" % (stats["slvt_pct"], args.max_slvt_pct))


if __name__ == "__main__":
    main()
