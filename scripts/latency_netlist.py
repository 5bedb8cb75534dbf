#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# latency_netlist.py : testbench run on the netlists, latency per port
# ---------------------------------------------------------------------------
import argparse
import os
import re

import checks_common as common

LATENCY = re.compile(r"pulse (\d+): tdm_sof at pin cycle \+ (\d+) on ports ([01]+), expected ([01]+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the testbench's plusargs, such as +test=peak")
    parser.add_argument("--source", action="append", required=True, help="design files: netlists, or RTL")
    parser.add_argument("--bench", action="append", required=True, help="testbench files, in order")
    parser.add_argument("--bench-top", default="vellum_mfa_tb")
    parser.add_argument("--cell-models", help="folder of the kit's Verilog cell models, for netlists")
    parser.add_argument("--period-ns", type=float, default=0.8889)
    parser.add_argument("--latency", type=int, help="cycles from sys_fp to tdm_sof at the top's pins")
    parser.add_argument("--ports", type=int, default=8)
    parser.add_argument("--show", action="append", default=[], help="log lines to quote in the figure")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body():
        os.makedirs(args.work, exist_ok=True)
        files = list(args.source)
        if args.cell_models:
            files.append(common.cell_models(args.cell_models))
        files += args.bench
        file_list = common.write_file_list(os.path.join(args.work, "files.f"), files)
        plusargs = args.run.split() + ["+period_ns=%g" % args.period_ns]
        command = common.simulator_command(args.simulate, args.bench_top, file_list, plusargs)
        log_path = os.path.join(args.work, "bench.log")
        status, log, seconds = common.run_command(command, log_path, args.timeout)

        lines = [line.strip() for line in log.splitlines() if line.strip()]
        if not any(line in ("BENCH PASS", "BENCH FAIL") for line in lines):
            raise common.Unreadable("the testbench gave no verdict, status %d (log %s)" % (status, log_path))
        faults = []
        if lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines or status != 0:
            errors = [line for line in lines if re.search(r"\berror", line, re.I)][:3]
            faults.append("testbench fails (status %d)%s" % (status, ": " + " | ".join(errors) if errors else ""))
        figures = [line.split(None, 1)[1] for line in lines if line.startswith("FIGURE ")]
        figure = "testbench %s %s in %.0f s" % (args.run, "PASS" if not faults else "FAIL", seconds)

        if args.latency is not None:
            reports = [LATENCY.search(line).groups() for line in lines if LATENCY.search(line)]
            all_ports = "1" * args.ports
            full = [r for r in reports if r[3] == all_ports]
            wrong = [r for r in reports if r[2] != r[3] or int(r[1]) != args.latency]
            if not full:
                faults.append("no pulse was expected on all %d ports" % args.ports)
            for pulse, latency, seen, wanted in wrong[:3]:
                faults.append("pulse %s: tdm_sof at + %s on ports %s, expected %s" % (pulse, latency, seen, wanted))
            figure += "; tdm_sof %d cycles after sys_fp on ports %s at %d reported pulses, %d wrong" % (
                args.latency, all_ports, len(full), len(wrong))
        if figures:
            figure += "; " + ", ".join(figures)
        for pattern in args.show:
            shown = [line for line in lines if re.search(pattern, line)]
            figure += "; " + (shown[-1] if shown else "no line matches %s" % pattern)
            if not shown:
                faults.append("the log shows no %s" % pattern)
        if faults:
            figure += "; " + "; ".join(faults)
        return not faults, figure

    common.run_check("latency_netlist", args.level, body)


if __name__ == "__main__":
    main()
