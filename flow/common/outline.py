#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : die and core areas from utilization and aspect
# ---------------------------------------------------------------------------
"""Print DIE_AREA and CORE_AREA for the layout flow.

Core area = (cell area + tap area + macro area) / utilization, with width
over height equal to the aspect. Both sides snap up to the placement grid.
"""
import argparse
import math
import re
import sys


def lef_size(path, master):
    text = open(path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (master, master), text, re.S)
    if not block:
        sys.exit("outline.py: %s not found in %s" % (master, path))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", type=float, required=True, help="standard cells, um2")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--macro", action="append", default=[],
                        help="LEF:MASTER:COUNT, once per macro master")
    parser.add_argument("--tap-share", type=float, default=0.025,
                        help="tap and endcap area as a share of cell area")
    parser.add_argument("--site", type=float, nargs=2, default=(0.054, 0.270))
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--print", choices=("die", "core", "summary"), default="summary")
    args = parser.parse_args()

    macro_area = 0.0
    for entry in args.macro:
        lef, master, count = entry.rsplit(":", 2)
        width, height = lef_size(lef, master)
        macro_area += width * height * int(count)

    tap_area = args.cell_area * args.tap_share
    core_area = (args.cell_area + tap_area + macro_area) / args.utilization
    site_width, row_height = args.site
    core_height = snap_up(math.sqrt(core_area / args.aspect), row_height)
    core_width = snap_up(core_area / core_height, site_width)
    margin = snap_up(args.margin, row_height)
    die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)

    def box(values):
        return " ".join("%.3f" % v for v in values)

    if args.print == "die":
        print(box(die))
    elif args.print == "core":
        print(box(core))
    else:
        print("core %.3f x %.3f um, macros %.1f um2, cells %.1f um2, taps %.1f um2"
              % (core_width, core_height, macro_area, args.cell_area, tap_area))


if __name__ == "__main__":
    main()
