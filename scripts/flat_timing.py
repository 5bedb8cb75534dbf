#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py : both levels timed flat, every mode and corner
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re

import checks_common as common

CLOCK = re.compile(r"^flat_clock: (\w+) (\d+) registers min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+)", re.M)
SLACK = re.compile(r"^flat_slack: setup ([-\d.]+|INF) hold ([-\d.]+|INF)", re.M)
ANNOTATION = re.compile(r"^flat_annotation: (?:unannotated (\d+) partial (\d+)|(unread))", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="vellum_mfa")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="file name, {corner} for slow and fast")
    parser.add_argument("--block-spef", required=True, help="file name, {corner} for slow and fast")
    parser.add_argument("--instances", required=True, help="block instances, {p} for 0 to --count - 1")
    parser.add_argument("--corner-name", action="append", default=[],
                        help="CORNER=NAME, the name that stands for {corner} in the parasitics' file names")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slow-lib", action="append", required=True)
    parser.add_argument("--fast-lib", action="append", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--in-ports", default="line_*")
    parser.add_argument("--out-ports", default="tdm_*")
    parser.add_argument("--allowance-ps", type=float, default=40.0)
    parser.add_argument("--timer", required=True, help="OpenROAD command line that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--max-unannotated", type=int, default=500,
                        help="most drivers left without parasitics (constants and unloaded outputs)")
    args = parser.parse_args()

    names = {"slow": "slow", "fast": "fast"}
    for entry in args.corner_name:
        corner, _, name = entry.partition("=")
        if corner not in names or not name:
            parser.error("--corner-name takes slow=NAME or fast=NAME, not %s" % entry)
        names[corner] = name

    def body():
        # Before routing there is nothing to time flat: the check fails.
        needed = [args.top_netlist, args.block_netlist]
        for corner in ("slow", "fast"):
            needed += [args.top_spef.format(corner=names[corner]), args.block_spef.format(corner=names[corner])]
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise common.Unreadable("the routed netlists and parasitics do not exist yet: %s" % ", ".join(missing))

        os.makedirs(args.work, exist_ok=True)
        instances = [args.instances.replace("{p}", str(index)) for index in range(args.count)]
        environment = dict(os.environ)
        environment.update({
            "FLAT_LEFS": " ".join(args.lef), "FLAT_TOP": args.top,
            "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_BLOCK_NETLIST": args.block_netlist,
            "FLAT_SDC": args.sdc, "FLAT_INSTANCES": " ".join(instances), "FLAT_CLOCK": args.clock,
            "FLAT_IN_PORTS": args.in_ports, "FLAT_OUT_PORTS": args.out_ports,
            "FLAT_BLOCK_PATTERN": args.instances.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
                                  .replace("{p}", "*") + "/*"})
        libraries = {"slow": args.slow_lib, "fast": args.fast_lib}
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

        # One corner a session (flat_timing.tcl), each mode in each corner;
        # the sessions run side by side, and are read in order.
        def session(corner, mode):
            session_environment = dict(environment)
            session_environment.update({
                "FLAT_CORNER": corner, "FLAT_LIBS": " ".join(libraries[corner]), "SIGNOFF_MODE": mode,
                "FLAT_TOP_SPEF": args.top_spef.format(corner=names[corner]),
                "FLAT_BLOCK_SPEF": args.block_spef.format(corner=names[corner])})
            log_path = os.path.join(args.work, "%s_%s.log" % (mode, corner))
            status, log, _ = common.run_command(args.timer.split() + [script], log_path, args.timeout,
                                                env=session_environment)
            return status, log, log_path

        sessions = [(corner, mode) for corner in ("slow", "fast") for mode in args.mode]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(session, corner, mode) for corner, mode in sessions]
            results = [future.result() for future in futures]

        faults = []
        parts = []
        for (corner, mode), (status, log, log_path) in zip(sessions, results):
            annotation = ANNOTATION.search(log)
            if status != 0 or not annotation or annotation.group(3):
                raise common.Unreadable("flat timing of mode %s at the %s corner read no parasitic count "
                                        "(log %s)" % (mode, corner, log_path))
            unannotated = int(annotation.group(1))
            if unannotated > args.max_unannotated:
                raise common.Unreadable("%d drivers without parasitics in mode %s at the %s corner "
                                        "(at most %d; log %s)" % (unannotated, mode, corner,
                                                                  args.max_unannotated, log_path))
            slack = SLACK.search(log)
            if not slack:
                raise common.Unreadable("flat timing of mode %s at the %s corner failed (log %s)" % (
                    mode, corner, log_path))
            setup, hold = (float(value) if value != "INF" else float("inf") for value in slack.groups())
            parts.append("%s %s setup %.1f hold %.1f ps" % (mode, corner, setup, hold))
            if setup < 0 or hold < 0:
                faults.append("negative slack in %s at the %s corner" % (mode, corner))
            if mode != "func":
                continue

            clocks = {group: [float(v) for v in values] for group, *values in CLOCK.findall(log)}
            if "block" not in clocks or "top" not in clocks:
                raise common.Unreadable("no clock arrival at the port registers (log %s)" % log_path)
            block_count, block_min, _, block_max = clocks["block"]
            top_count, top_min, top_mean, top_max = clocks["top"]
            skew = max(abs(block_max - top_mean), abs(block_min - top_mean))
            parts.append("%s corner: insertion delay %.1f to %.1f ps at %d port registers of the blocks, "
                         "%.1f to %.1f ps (mean %.1f) at %d top registers, skew %.1f ps (allowance %.0f)" % (
                             corner, block_min, block_max, block_count, top_min, top_max, top_mean,
                             top_count, skew, args.allowance_ps))
            if skew > args.allowance_ps:
                faults.append("port skew %.1f ps over %.0f at the %s corner" % (skew, args.allowance_ps,
                                                                                corner))
        figure = "; ".join(parts + faults)
        return not faults, figure

    common.run_check("flat_timing", "vellum_mfa", body)


if __name__ == "__main__":
    main()
