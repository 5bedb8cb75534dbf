# ---------------------------------------------------------------------------
# saif_activity.py : net activity of instances, read and written as SAIF
# ---------------------------------------------------------------------------
import re

import checks_common as common

NET_LINE = re.compile(r"^\((\S+)\s+(.*)\)$")
FIELD = re.compile(r"\((T0|T1|TX|TC|IG)\s+(\d+)\)")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def _unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, instances):
    """Activity of the nets of each instance, given as a tuple of unescaped
    names from the file's root (power_window, bench, dut). Returns
    {instance: {net: (T0, T1, TX, TC)}} in ps, and the duration in ps.
    Nets of instances below a wanted one are not taken."""
    common.need_file(path, "SAIF")
    wanted = {tuple(instance): {} for instance in instances}
    stack = []
    scale = None
    duration = None
    closed = False
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if text == "(SAIFILE":
                stack.append(("file", None))
            elif text.startswith("(INSTANCE"):
                words = text.split(None, 1)
                if len(words) != 2:
                    raise common.Unreadable("%s line %d: an instance without a name" % (path, number))
                path_so_far = stack[-1][1] if stack and stack[-1][0] == "instance" else ()
                stack.append(("instance", path_so_far + (_unescape(words[1]),)))
            elif text in ("(NET", "(PORT"):
                if not stack or stack[-1][0] != "instance":
                    raise common.Unreadable("%s line %d: %s outside an instance" % (path, number, text))
                stack.append(("nets", stack[-1][1]))
            elif text == ")":
                if not stack:
                    raise common.Unreadable("%s line %d: unbalanced parenthesis" % (path, number))
                kind, _ = stack.pop()
                closed = kind == "file"
            elif stack and stack[-1][0] == "nets":
                nets = wanted.get(stack[-1][1])
                if nets is None:
                    continue
                match = NET_LINE.match(text)
                fields = dict(FIELD.findall(match.group(2))) if match else {}
                if not all(key in fields for key in ("T0", "T1", "TC")):
                    raise common.Unreadable("%s line %d: unparsed net: %s" % (path, number, text[:80]))
                nets[_unescape(match.group(1))] = (int(fields["T0"]), int(fields["T1"]),
                                                   int(fields.get("TX", 0)), int(fields["TC"]))
            elif text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)$", text)
                if not match:
                    raise common.Unreadable("%s line %d: unparsed time scale: %s" % (path, number, text))
                scale = int(match.group(1)) * UNITS_PS[match.group(2)]
            elif text.startswith("(DURATION"):
                match = re.match(r"\(DURATION\s+([\d.]+)\s*\)$", text)
                if not match:
                    raise common.Unreadable("%s line %d: unparsed duration: %s" % (path, number, text))
                duration = float(match.group(1))
            elif not (text.startswith("(") and text.count("(") == text.count(")")):
                raise common.Unreadable("%s line %d: unparsed line: %s" % (path, number, text[:80]))
    if not closed or stack:
        raise common.Unreadable("%s ends inside an open block" % path)
    if scale is None or duration is None or duration <= 0:
        raise common.Unreadable("%s gives no time scale or duration" % path)
    for instance, nets in wanted.items():
        if not nets:
            raise common.Unreadable("%s holds no nets of %s" % (path, ".".join(instance)))
    if scale != 1.0:
        for nets in wanted.values():
            for net, values in nets.items():
                nets[net] = (int(values[0] * scale), int(values[1] * scale), int(values[2] * scale), values[3])
    return wanted, duration * scale


def _escape(name):
    return re.sub(r"([\[\]\\/.$])", r"\\\1", name)


def write_saif(path, design, activity, nets, duration):
    """SAIF of one level: ports as nets of the top instance, and every cell
    pin under its instance with the activity of the net on it, since the
    reader annotates pins, not nets. Returns the share of nets matched."""
    ports = []
    instances = {}
    matched = 0
    for net, connections in nets.items():
        values = activity.get(net)
        if values is None:
            continue
        matched += 1
        entry = "(T0 %d) (T1 %d) (TX %d) (TC %d) (IG 0)" % values
        for instance, pin in connections:
            if instance == "PIN":
                ports.append("    (%s %s)" % (_escape(pin), entry))
            else:
                instances.setdefault(instance, []).append("      (%s %s)" % (_escape(pin), entry))
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "%s")' % design,
             '(PROGRAM_NAME "scripts/saif_activity.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             "(DURATION %d)" % duration, "(INSTANCE %s" % design, "  (NET"] + sorted(ports) + ["  )"]
    for instance in sorted(instances):
        lines += ["  (INSTANCE %s" % _escape(instance), "    (NET"] + instances[instance] + ["    )", "  )"]
    lines += [")", ")"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return matched / len(nets) if nets else 0.0


def high_share(activity, name):
    """Share of the window in which a one-bit net was 1."""
    values = activity.get(name)
    if values is None:
        return None
    total = values[0] + values[1] + values[2]
    return values[1] / total if total else 0.0
