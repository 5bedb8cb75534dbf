#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# model_timing.py : a block's timing model against its netlist
# ---------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re

import checks_common as common

PIN = re.compile(r"^model_pin: (\S+) (\S+) (\S+) (\S+) (\S+) (\d+)$", re.M)
SLACK = re.compile(r"^model_slack: setup (\S+) hold (\S+)$", re.M)
REFERENCE = re.compile(r"^model_reference: (\S+) (.+)$", re.M)
CRPR_OFF = re.compile(r"^model_crpr: off$", re.M)
AT_MEAN = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\s*\]")


def read_pins(log, log_path):
    """{(instance, pin): (direction, setup, hold)} of one session."""
    if "model_done" not in log:
        raise common.Unreadable("the timer did not reach the end (log %s)" % log_path)
    # The pins' slack stands for the worst path's only with clock
    # reconvergence pessimism removal off (model_timing.tcl).
    if not CRPR_OFF.search(log):
        raise common.Unreadable("the timer did not report clock reconvergence pessimism removal off (log %s)"
                                % log_path)
    pins = {}
    for instance, pin, direction, setup, hold, _ in PIN.findall(log):
        pins[(instance, pin)] = (direction, value(setup), value(hold))
    if not pins:
        raise common.Unreadable("no pin was timed (log %s)" % log_path)
    return pins


def value(text):
    return None if text == "INF" else float(text)


def group_of(pin, groups):
    for name, patterns in groups:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return name
    return None


def worst(values):
    found = [entry for entry in values if entry is not None]
    return min(found) if found else None


def text(number):
    return "-" if number is None else "%.1f" % number


def compare(model, flat, groups):
    """Rows of group, check, pins, worst slack on the model and on the
    netlist, their difference, and the range of the difference at one pin
    (model less netlist), with the count of pins timed on one side only."""
    rows = []
    for name, _ in groups:
        keys = [key for key in flat if group_of(key[1], groups) == name]
        if not keys:
            raise common.Unreadable("no pin of the group %s was found" % name)
        missing = [key for key in keys if key not in model]
        if missing:
            raise common.Unreadable("the model has no pin %s/%s" % missing[0])
        for side, check in ((1, "setup"), (2, "hold")):
            model_worst = worst(model[key][side] for key in keys)
            flat_worst = worst(flat[key][side] for key in keys)
            spread = [model[key][side] - flat[key][side] for key in keys
                      if model[key][side] is not None and flat[key][side] is not None]
            one_sided = sum(1 for key in keys if (model[key][side] is None) != (flat[key][side] is None))
            if model_worst is None and flat_worst is None:
                raise common.Unreadable("no %s path through any pin of the group %s" % (check, name))
            gap = None if model_worst is None or flat_worst is None else model_worst - flat_worst
            rows.append([name, check, len(keys), model_worst, flat_worst, gap,
                         min(spread) if spread else None, max(spread) if spread else None, one_sided])
    return rows


PORTS = re.compile(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", re.M)


def write_shell(cell, netlists, path):
    """A design that holds CELL alone, each of its ports on a port of the
    same name, for the timing of a model as the level above sees it."""
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        start = re.search(r"^module\s+%s\b" % re.escape(cell), text, re.M)
        if start:
            break
    else:
        raise common.Unreadable("no module %s in %s" % (cell, " ".join(netlists)))
    module = text[start.start():text.index("endmodule", start.start())]
    declarations = []
    names = []
    for direction, width, items in PORTS.findall(module):
        for name in items.split(","):
            name = name.strip()
            declarations.append("  %s %s%s;" % (direction, width.strip() + " " if width else "", name))
            names.append(name)
    if not names:
        raise common.Unreadable("module %s has no ports" % cell)
    with open(path, "w") as handle:
        handle.write("module %s_shell (%s);\n" % (cell, ", ".join(names)))
        handle.write("\n".join(declarations) + "\n")
        handle.write("  %s u_macro (%s);\n" % (cell, ", ".join(".%s(%s)" % (name, name) for name in names)))
        handle.write("endmodule\n")
    return "%s_shell" % cell


def shell_sdc(source, path):
    """The constraints of the level, less what names its inner pins. A
    command may run over several lines, until its brackets close."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    kept = []
    command = []
    depth = 0
    for line in lines:
        command.append(line)
        depth += line.count("[") - line.count("]")
        if depth > 0 or line.rstrip().endswith("\\"):
            continue
        text = "\n".join(command)
        if not (text.startswith("current_design") or "[get_pins" in text):
            kept.append(text)
        command = []
        depth = 0
    with open(path, "w") as handle:
        handle.write("\n".join(kept + command))
    return path


def pinned_sdc(source, references, path):
    """The constraints with each port delay's reference register named, as
    the model side's session chose it, in place of the helper that picks
    the register nearest the mean of those the session sees."""
    with open(source) as handle:
        text = handle.read()

    def pin(match):
        clock = match.group(1)
        if clock not in references:
            raise common.Unreadable("the model side gave no reference register for clock %s" % clock)
        register = references[clock]
        if register == "error":
            raise common.Unreadable("the model side could not place the mean arrival of clock %s" % clock)
        if register == "-":
            return "[list -clock %s]" % clock
        return "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, register)

    pinned, count = AT_MEAN.subn(pin, text)
    with open(path, "w") as handle:
        handle.write(pinned)
    return path, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="level whose model is checked")
    parser.add_argument("--block", required=True, help="cell and module name of that level")
    parser.add_argument("--top", help="design that instantiates the block; none for a shell around it")
    parser.add_argument("--top-netlist", help="netlist of --top")
    parser.add_argument("--top-spef", default="", help="parasitics of --top, {corner} for the corner's name")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="file name, {corner} for the corner's name")
    parser.add_argument("--block-model", required=True, help="Liberty file name, {corner} for the corner's name")
    parser.add_argument("--instances", default="", help="block instances in --top, {p} for 0 to --count - 1")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--sdc", required=True, help="constraints of the design timed, {corner} and {mode} allowed")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBS, LIBS separated by spaces")
    parser.add_argument("--group", action="append", required=True, help="NAME=PATTERN,PATTERN of block pins")
    parser.add_argument("--allowance-ps", type=float, required=True,
                        help="most that the model may read better than the netlist at one pin")
    parser.add_argument("--timer", required=True, help="OpenSTA command line that runs a Tcl script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    groups = []
    for entry in args.group:
        name, _, patterns = entry.partition("=")
        if not name or not patterns:
            parser.error("--group takes NAME=PATTERN,PATTERN, not %s" % entry)
        groups.append((name, patterns.split(",")))
    corners = []
    for entry in args.corner:
        name, _, libs = entry.partition("=")
        if not name or not libs.strip():
            parser.error("--corner takes NAME=LIBS, not %s" % entry)
        corners.append((name, libs))
    if bool(args.top) != bool(args.top_netlist) or bool(args.top) != bool(args.instances):
        parser.error("--top, --top-netlist and --instances go together")

    def body():
        needed = [args.block_netlist] + ([args.top_netlist] if args.top else [])
        for corner, _ in corners:
            needed += [args.block_spef.format(corner=corner), args.block_model.format(corner=corner),
                       args.sdc.format(corner=corner, mode=args.mode)]
            if args.top_spef:
                needed.append(args.top_spef.format(corner=corner))
        missing = [path for path in needed if not os.path.isfile(path)]
        if missing:
            raise common.Unreadable("the views do not exist yet: %s" % ", ".join(missing))

        os.makedirs(args.work, exist_ok=True)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_timing.tcl")
        instances = [args.instances.replace("{p}", str(index)) for index in range(args.count)] \
            if args.instances else []

        # Without a design above it, the model is timed in a shell and the
        # netlist on its own, both on the level's constraints.
        if args.top:
            model_design = (args.top, args.top_netlist)
            flat_design = (args.top, args.block_netlist + " " + args.top_netlist)
        else:
            shell = os.path.join(args.work, args.block + "_shell.v")
            model_design = (write_shell(args.block, [args.block_netlist], shell), shell)
            flat_design = (args.block, args.block_netlist)

        faults = []
        layout = "%-6s %-8s %-5s %5s %10s %10s %7s %8s %8s"
        report = [layout % ("corner", "group", "check", "pins", "worst.lib", "worst.net", "gap", "pin.min", "pin.max")]
        parts = []
        for corner, libs in corners:
            sdc = args.sdc.format(corner=corner, mode=args.mode)
            top_spef = "- %s" % args.top_spef.format(corner=corner) if args.top_spef else ""
            block_spef = args.block_spef.format(corner=corner)
            if args.top:
                spefs = [top_spef] + ["%s %s" % (instance, block_spef) for instance in instances]
            else:
                spefs = ["- %s" % block_spef]
            sides = {
                "model": {"MODEL_LIBS": libs + " " + args.block_model.format(corner=corner),
                          "MODEL_TOP": model_design[0], "MODEL_NETLISTS": model_design[1],
                          "MODEL_SPEFS": top_spef,
                          "MODEL_SDC": sdc if args.top else shell_sdc(sdc, os.path.join(
                              args.work, "%s_%s_shell.sdc" % (args.mode, corner))),
                          "MODEL_INSTANCES": " ".join(instances)},
                "flat": {"MODEL_LIBS": libs, "MODEL_TOP": flat_design[0], "MODEL_NETLISTS": flat_design[1],
                         "MODEL_SPEFS": "\n".join(spef for spef in spefs if spef), "MODEL_SDC": sdc,
                         "MODEL_INSTANCES": " ".join(instances)}}
            sessions = {}
            references = {}
            sides["model"]["MODEL_REFERENCES"] = "1"
            for side, settings in sides.items():
                environment = dict(os.environ)
                environment["SIGNOFF_MODE"] = args.mode
                environment.update(settings)
                if side == "flat":
                    pinned, count = pinned_sdc(settings["MODEL_SDC"], references, os.path.join(
                        args.work, "%s_%s_flat.sdc" % (args.mode, corner)))
                    if count:
                        environment["MODEL_SDC"] = pinned
                log_path = os.path.join(args.work, "%s_%s_%s.log" % (args.mode, corner, side))
                status, log, _ = common.run_command(args.timer.split() + [script], log_path, args.timeout,
                                                    env=environment)
                if status != 0:
                    raise common.Unreadable("the %s timing at %s ended with exit %d (log %s)" % (
                        side, corner, status, log_path))
                sessions[side] = read_pins(log, log_path)
                if side == "model":
                    references = dict(REFERENCE.findall(log))

            # Only a model that reads better than its netlist can hide a miss
            # at the level above, so only that side is held to the allowance.
            for name, check, count, model_worst, flat_worst, gap, low, high, one_sided in compare(
                    sessions["model"], sessions["flat"], groups):
                report.append(layout % (corner, name, check, count, text(model_worst), text(flat_worst), text(gap),
                                        text(low), text(high)))
                if one_sided:
                    faults.append("%s %s %s: %d pins timed on one side only" % (corner, name, check, one_sided))
                if high is not None and high > args.allowance_ps:
                    faults.append("%s %s %s %+.1f ps at one pin" % (corner, name, check, high))
                parts.append("%s %s %s %s (pins %s to %s)" % (corner, name, check, text(gap), text(low), text(high)))

        with open(os.path.join(args.work, "model_timing.txt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("\n".join(report))
        figure = "model less netlist, worst slack of each group (ps): " + "; ".join(parts)
        if faults:
            figure += "; over %.0f ps: %s" % (args.allowance_ps, "; ".join(faults))
        return not faults, figure

    common.run_check("model_timing", args.level, body)


if __name__ == "__main__":
    main()
