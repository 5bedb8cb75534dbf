#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# utilization.py : cells, taps and macros over the core area
# ---------------------------------------------------------------------------
import argparse

import checks_common as common

# Fill and decap are added after placement and are not part of the design.
NOT_COUNTED = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-pct", type=float, help="none: the figure is only reported")
    parser.add_argument("--tolerance-pct", type=float, default=3.0)
    args = parser.parse_args()

    def body():
        masters = common.read_lefs(args.lef)
        design = common.read_def(args.def_file, nets=False)
        scale = design["scale"]
        core = common.core_box(design)
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale / scale

        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
        unplaced = 0
        for name, component in design["components"].items():
            master = component["master"]
            if master.startswith(NOT_COUNTED):
                continue
            if master not in masters:
                raise common.Unreadable("no LEF for %s" % master)
            if not component["placed"]:
                unplaced += 1
            area = masters[master]["width"] * masters[master]["height"]
            if masters[master]["class"] == "BLOCK":
                areas["macros"] += area
            elif master.startswith("TAPCELL"):
                areas["taps"] += area
            else:
                areas["cells"] += area
        used = sum(areas.values())
        share = 100.0 * used / core_area
        figure = "%.1f%% of a %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" % (
            share, core_area, areas["cells"], areas["taps"], areas["macros"])
        passed = unplaced == 0
        if unplaced:
            figure += "; %d components unplaced" % unplaced
        if args.target_pct is None:
            figure += "; no target at this level"
        else:
            figure += "; target %.0f%% +- %.0f" % (args.target_pct, args.tolerance_pct)
            passed = passed and abs(share - args.target_pct) <= args.tolerance_pct
        return passed, figure

    common.run_check("utilization", args.level, body)


if __name__ == "__main__":
    main()
