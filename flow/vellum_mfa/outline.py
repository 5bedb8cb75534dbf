#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : top die from partition size, channels and strip
# ---------------------------------------------------------------------------
"""Print the die of the top, which is also its core, for the layout flow.

The partitions stand in one column above the south strip, each with a
channel on its north side and a side channel to the west and east. The
channels snap down to the placement grid, since 10 um is their limit, and the
strip snaps up, in the same way as macros.tcl does. The partition's west
edge can stand only where its pins meet the routing tracks, every 0.096 um
from 0.048 um, so the west side channel snaps down to that grid.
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


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="partition abstract")
    parser.add_argument("--master", default="mfa_port")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--strip", type=float, required=True, help="south strip height, um")
    parser.add_argument("--channel", type=float, required=True, help="channel between partitions, um")
    parser.add_argument("--side", type=float, required=True, help="side channel width, um")
    parser.add_argument("--site", type=float, nargs=2, default=(0.054, 0.270))
    parser.add_argument("--macro-grid", type=float, nargs=2, default=(0.096, 0.048),
                        help="pitch and offset of the partition's legal x positions, um")
    parser.add_argument("--format", choices=("box", "text"), default="box")
    args = parser.parse_args()

    site_width, row_height = args.site
    width, height = lef_size(args.lef, args.master)
    grid, offset = args.macro_grid
    west = offset + snap_down(args.side - offset, grid)
    channel = snap_down(args.channel, row_height)
    strip = snap_up(args.strip, row_height)
    pitch = snap_up(height, row_height) + channel

    die_width = snap_down(west + width + args.side, site_width)
    side = die_width - west - width
    die_height = strip + args.count * pitch

    if args.format == "box":
        print("0.000 0.000 %.3f %.3f" % (die_width, die_height))
    else:
        print("partition %.3f x %.3f um, side channels %.3f and %.3f um, channels %.3f um, strip %.3f um"
              % (width, height, west, side, channel, strip))
        print("die %.3f x %.3f um" % (die_width, die_height))


if __name__ == "__main__":
    main()
