#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : top die from partition size, channels and strip
# ---------------------------------------------------------------------------
"""Print the die of the top, which is also its core, for the layout flow.

The partitions stand in one column above the south strip, each with a
channel on its north side and a side channel to the west and east. Every
size snaps up to the placement grid, in the same way as macros.tcl does.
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
    parser.add_argument("--lef", required=True, help="partition abstract")
    parser.add_argument("--master", default="mfa_port")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--strip", type=float, required=True, help="south strip height, um")
    parser.add_argument("--channel", type=float, required=True, help="channel between partitions, um")
    parser.add_argument("--side", type=float, required=True, help="side channel width, um")
    parser.add_argument("--site", type=float, nargs=2, default=(0.054, 0.270))
    parser.add_argument("--format", choices=("box", "text"), default="box")
    args = parser.parse_args()

    site_width, row_height = args.site
    width, height = lef_size(args.lef, args.master)
    side = snap_up(args.side, site_width)
    channel = snap_up(args.channel, row_height)
    strip = snap_up(args.strip, row_height)
    pitch = snap_up(height, row_height) + channel

    die_width = 2 * side + snap_up(width, site_width)
    die_height = strip + args.count * pitch

    if args.format == "box":
        print("0.000 0.000 %.3f %.3f" % (die_width, die_height))
    else:
        print("partition %.3f x %.3f um, side channels %.3f um, channels %.3f um, strip %.3f um"
              % (width, height, side, channel, strip))
        print("die %.3f x %.3f um" % (die_width, die_height))


if __name__ == "__main__":
    main()
