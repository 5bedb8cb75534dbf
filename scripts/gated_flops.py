#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gated_flops.py : share of flops clocked through a clock gate
# ---------------------------------------------------------------------------
import argparse
import collections

import checks_common as common


def clock_source(design, masters, drivers, net, depth=0):
    """Follow a clock net up through buffers and inverters to the gate, the
    port or the logic that drives it."""
    driver = drivers.get(net)
    if driver is None:
        return "undriven", net
    instance, pin = driver
    if instance == "PIN":
        return "port", pin
    master = design["components"][instance]["master"]
    if common.CLOCK_GATE.match(master):
        return "gate", instance
    if common.PASS_THROUGH.match(master) and depth < 64:
        inputs = [p for p, direction in masters[master]["pins"].items() if direction == "INPUT"]
        if len(inputs) == 1:
            upstream = design["pin_net"].get((instance, inputs[0]))
            return clock_source(design, masters, drivers, upstream, depth + 1)
    return "logic", instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min-pct", type=float, default=90.0)
    args = parser.parse_args()

    def body():
        masters = common.read_lefs(args.lef)
        design = common.read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if unknown:
            raise common.Unreadable("masters with no LEF: %s" % " ".join(unknown[:5]))

        # driver of each net, from the pin directions of the LEF
        drivers = {}
        design["pin_net"] = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                design["pin_net"][(instance, pin)] = net
                if instance == "PIN":
                    direction = "OUTPUT"
                else:
                    direction = masters[design["components"][instance]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    drivers[net] = (instance, pin)

        flops = [name for name, c in design["components"].items() if common.FLOP.match(c["master"])]
        if not flops:
            raise common.Unreadable("%s holds no flops" % args.def_file)
        gated = 0
        ungated = collections.Counter()
        gates = set()
        for name in flops:
            kind, source = clock_source(design, masters, drivers, design["pin_net"].get((name, "CLK")))
            if kind == "gate":
                gated += 1
                gates.add(source)
            else:
                ungated["%s %s" % (kind, source)] += 1
        share = 100.0 * gated / len(flops)
        figure = "%.1f%% of %d flops behind %d clock gates (limit %.0f%%)" % (share, len(flops), len(gates), args.min_pct)
        if ungated:
            figure += "; ungated: " + ", ".join("%d from %s" % (n, s) for s, n in ungated.most_common(4))
        return share >= args.min_pct, figure

    common.run_check("gated_flops", args.level, body)


if __name__ == "__main__":
    main()
