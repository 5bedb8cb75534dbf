#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_sdc.py : stand-alone constraints of each mode and corner
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys

MEAN = re.compile(r"^handoff_mean: (\S+) ([-\d.]+)$", re.M)
SLACK = re.compile(r"^worst slack (max|min) ([-\d.]+|INF)", re.M)
REFERENCED = re.compile(r"^(set_(?:input|output)_delay) ([-\d.]+) (-clock \[get_clocks \{([^{}]+)\}\].*?)"
                        r" -reference_pin \[get_pins \{[^{}]*\}\](.*)$")
SINGLE = re.compile(r"^(.*) \[(get_ports|get_pins) \{([^{}\s]+)\}\]$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
SECTION = re.compile(r"^# ([A-Z][A-Za-z ]+)$")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")


class Failure(Exception):
    pass


def run_session(command, environment, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure("session timed out after %d s (log %s)" % (timeout, log_path))
    with open(log_path, errors="replace") as log:
        text = log.read()
    if result.returncode != 0:
        raise Failure("session ended with exit %d (log %s)" % (result.returncode, log_path))
    return text


def read_buses(path):
    """{base: set of indices} of every bus port of the design."""
    buses = {}
    with open(path) as ports:
        for line in ports:
            words = line.split()
            if len(words) != 2:
                continue
            bit = BIT.match(words[1])
            if bit:
                buses.setdefault(bit.group(1), set()).add(int(bit.group(2)))
    return buses


def number(value):
    return ("%.1f" % value).rstrip("0").rstrip(".") if value != int(value) else "%d" % value


def logical(raw_lines):
    """Commands continued over several lines, each joined into one."""
    lines = []
    pending = ""
    for line in raw_lines:
        if line.endswith("\\"):
            pending += line[:-1].strip() + " "
            continue
        lines.append((pending + line.strip()) if pending else line)
        pending = ""
    if pending:
        lines.append(pending.strip())
    return lines


def resolve(raw_lines, means):
    """Replace each reference pin by the mean arrival of its clock."""
    lines = []
    for line in logical(raw_lines):
        match = REFERENCED.match(line)
        if match:
            command, delay, options, clock, rest = match.groups()
            if clock not in means:
                raise Failure("no mean arrival of clock %s for: %s" % (clock, line))
            # An input launches at the mean arrival, and an output is captured there.
            shift = means[clock] if command == "set_input_delay" else -means[clock]
            line = "%s %s %s%s" % (command, number(float(delay) + shift), options, rest)
        if "reference_pin" in line or "at_mean_arrival" in line:
            raise Failure("a reference to the clock tree is left: %s" % line)
        lines.append(line)
    return lines


def join_names(kind, names, buses):
    """Names of one group, with every whole bus of ports as BASE[*]."""
    if kind == "get_ports":
        bits = {}
        for name in names:
            bit = BIT.match(name)
            if bit:
                bits.setdefault(bit.group(1), set()).add(int(bit.group(2)))
        whole = {base for base, indices in bits.items() if indices == buses.get(base)}
        joined = []
        for name in names:
            bit = BIT.match(name)
            if bit and bit.group(1) in whole:
                if bit.group(1) + "[*]" not in joined:
                    joined.append(bit.group(1) + "[*]")
            else:
                joined.append(name)
        return joined
    return list(names)


def compact(lines, buses, width=100):
    """One command for every group of ports or pins that share it."""
    groups = {}
    order = []
    for line in lines:
        match = SINGLE.match(line)
        key = (match.group(1), match.group(2)) if match else None
        if key is None:
            order.append(("line", line))
            continue
        if key not in groups:
            groups[key] = []
            order.append(("group", key))
        groups[key].append(match.group(3))

    text = []
    for kind, item in order:
        if kind == "line":
            text.append(item)
            continue
        prefix, query = item
        names = join_names(query, groups[item], buses)
        rows = []
        row = ""
        room = width - len(prefix) - len(query) - 4
        for name in names:
            if row and len(row) + len(name) + 1 > room:
                rows.append(row)
                row = name
                room = width - 4
            else:
                row = (row + " " + name).strip()
        rows.append(row)
        text.append("%s [%s {%s}]" % (prefix, query, "\n    ".join(rows)))
    return text


def rule(title=None):
    bar = "# " + "-" * 75
    return [bar, "# " + title, bar] if title else [bar]


def write_file(path, level, mode, corner, source, layout, generator, means, body):
    name = os.path.basename(path)
    head = rule("%s : %s constraints, %s mode, %s corner" % (name, level, mode, corner))
    head += [
        "# Generated by %s" % generator,
        "# from %s on the layout" % source,
        "# %s. Do not edit." % layout,
        "#",
        "# Port delays count from the clock's edge at its source. Each input",
        "# delay is the budget of %s plus the mean clock" % source,
        "# arrival at the registers in this mode and corner, and each output",
        "# delay the budget less that arrival (ps):",
    ]
    head += ["#   %-10s %s" % (clock, number(means[clock])) for clock in sorted(means)]
    text = head + [""]
    title = None
    for line in body:
        section = SECTION.match(line)
        if section:
            title = section.group(1)
        elif line.startswith("#") or not line.strip():
            continue
        else:
            if title:
                text += [""] + rule(title) + [""]
                title = None
            text.append(line)
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True, help="committed constraints, which read the clock-arrival helper")
    parser.add_argument("--db", required=True, help="layout database the router reads")
    parser.add_argument("--layout", help="name of the layout in the files' header (default: --db)")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=LIBS=SPEF, LIBS separated by spaces, SPEF empty for estimated wires")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--clocked", type=int, default=1, help="0 before the clock tree")
    parser.add_argument("--router", required=True, help="router command line that runs a Tcl script")
    parser.add_argument("--generator", default="flow/common/handoff_sdc.py")
    parser.add_argument("--out", required=True, help="folder of the written files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-check", action="store_true", help="skip the session that reads each file back")
    args = parser.parse_args()

    corners = []
    for entry in args.corner:
        parts = entry.split("=")
        if len(parts) != 3 or not parts[0] or not parts[1].strip():
            parser.error("--corner takes NAME=LIBS=SPEF, not %s" % entry)
        corners.append(parts)

    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)
    status = 0
    summary = []
    try:
        for path in [args.sdc, args.db] + [spef for _, _, spef in corners if spef]:
            if not os.path.isfile(path):
                raise Failure("input %s does not exist" % path)
        for mode in args.mode:
            for corner, libs, spef in corners:
                stem = "%s_%s_%s" % (args.level, mode, corner)
                raw = os.path.join(args.work, stem + ".raw.sdc")
                ports = os.path.join(args.work, stem + ".ports")
                environment = dict(os.environ)
                environment.update({
                    "SIGNOFF_MODE": mode, "HANDOFF_MODE": mode, "HANDOFF_LIBS": libs, "HANDOFF_DB": args.db,
                    "HANDOFF_SPEF": spef, "HANDOFF_SDC": args.sdc, "HANDOFF_CLOCKED": str(args.clocked),
                    "HANDOFF_CLOCKS": " ".join(args.clock), "HANDOFF_RAW": raw, "HANDOFF_PORTS": ports})
                log = run_session(shlex.split(args.router) + [SCRIPT], environment,
                                  os.path.join(args.work, stem + ".log"), args.timeout)
                means = {clock: float(value) for clock, value in MEAN.findall(log)}
                missing = [clock for clock in args.clock if clock not in means]
                if missing:
                    raise Failure("no mean arrival of %s in %s" % (", ".join(missing), stem + ".log"))
                with open(raw) as handle:
                    body = compact(resolve(handle.read().splitlines(), means), read_buses(ports))
                target = os.path.join(args.out, stem + ".sdc")
                write_file(target, args.level, mode, corner, args.sdc, args.layout or args.db, args.generator,
                           means, body)
                slack = dict(SLACK.findall(log))
                line = "%s %s %s mean %s; slack with the committed constraints setup %s hold %s" % (
                    args.level, mode, corner, " ".join("%s %s" % (c, number(means[c])) for c in args.clock),
                    slack.get("max", "?"), slack.get("min", "?"))

                # The written file, read back on its own, must time as the committed one did.
                if not args.no_check:
                    environment["HANDOFF_SDC"] = target
                    environment["HANDOFF_CLOCKS"] = ""
                    environment["HANDOFF_RAW"] = raw + ".again"
                    again = run_session(shlex.split(args.router) + [SCRIPT], environment,
                                        os.path.join(args.work, stem + ".check.log"), args.timeout)
                    slack = dict(SLACK.findall(again))
                    line += ", with this file setup %s hold %s" % (slack.get("max", "?"), slack.get("min", "?"))
                summary.append(line)
                print("handoff_sdc: " + line, flush=True)
    except (Failure, OSError) as error:
        print("handoff_sdc: FAIL %s" % error)
        status = 1
    with open(os.path.join(args.out, args.level + "_sdc.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
