#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slvt_share.py : share of SLVT cells among the standard cells
# ---------------------------------------------------------------------------
import argparse
import collections

import checks_common as common


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    def body():
        design = common.read_def(args.def_file, nets=False)
        flavours = collections.Counter()
        others = collections.Counter()
        for component in design["components"].values():
            standard = common.STANDARD.match(component["master"])
            if not standard:
                others[component["master"]] += 1
                continue
            base, flavour = standard.groups()
            if not common.PHYSICAL.match(base):
                flavours[common.FLAVOURS[flavour]] += 1
        cells = sum(flavours.values())
        if not cells:
            raise common.Unreadable("%s holds no standard cells" % args.def_file)
        share = 100.0 * flavours["SLVT"] / cells
        figure = "%.2f%% SLVT of %d cells (RVT %d, LVT %d, SLVT %d; limit %.0f%%)" % (
            share, cells, flavours["RVT"], flavours["LVT"], flavours["SLVT"], args.max_pct)
        if others:
            figure += "; not counted: " + ", ".join("%d %s" % (n, m) for m, n in sorted(others.items()))
        return share <= args.max_pct, figure

    common.run_check("slvt_share", args.level, body)


if __name__ == "__main__":
    main()
