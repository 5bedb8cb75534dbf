#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck_job.py : eqcheck job file for a netlist against its RTL
# ---------------------------------------------------------------------------
"""Write the job of eqcheck: the reference of gatesyn ref against the
netlist, one clock, held inputs, and the synthesis stages as hints. Where
the findings of gatesyn ref name unknown or undriven values, an x of the
reference may take any value."""
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--reset", help="NAME=LEVEL of the reset, held at first")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {line.split()[0] for line in open(args.findings) if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    libs = ", ".join("'%s'" % lib for lib in args.libs.split())
    constants = ", ".join("%s: %s" % tuple(item.split("=")) for item in args.const)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: ['%s']" % args.clock,
        "constants: {%s}" % constants,
    ]
    if args.reset:
        lines += ["reset: {%s: %s}" % tuple(args.reset.split("=")), "reset_cycles: %d" % args.reset_cycles]
    lines += [
        "hints: ['in/stages']",
        "report_json: report.json",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
    ]
    open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
