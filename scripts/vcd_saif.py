# ---------------------------------------------------------------------------
# vcd_saif.py : toggle counts of selected VCD scopes as SAIF
# ---------------------------------------------------------------------------
import re

import checks_common as common


class Signal:
    __slots__ = ("names", "value", "since", "time0", "time1", "timex", "toggles")

    def __init__(self, width):
        self.names = []
        self.value = "x" * width
        self.since = None
        self.time0 = [0] * width
        self.time1 = [0] * width
        self.timex = [0] * width
        self.toggles = [0] * width


def _settle(signal, now):
    if signal.since is None:
        signal.since = now
        return
    span = now - signal.since
    if span:
        for bit, value in enumerate(signal.value):
            if value == "0":
                signal.time0[bit] += span
            elif value == "1":
                signal.time1[bit] += span
            else:
                signal.timex[bit] += span
    signal.since = now


def _change(signal, value, now, active=True):
    width = len(signal.value)
    if len(value) < width:
        pad = value[0] if value[0] in "xz" else "0"
        value = pad * (width - len(value)) + value
    value = value.lower().replace("z", "x")
    if active:
        _settle(signal, now)
    old = signal.value
    if active and old != value:
        for bit in range(width):
            if old[bit] != value[bit] and old[bit] in "01" and value[bit] in "01":
                signal.toggles[bit] += 1
    signal.value = value


def read_vcd(path, scopes, window=None):
    """Activity of the variables declared directly in each scope, given as
    dotted paths (power_dump.bench.dut), within a window of VCD times or
    the whole dump. Values at the window's start are its initial state, not
    toggles. Counting stops at $dumpoff."""
    common.need_file(path, "VCD")
    wanted = {scope: {} for scope in scopes}
    signals = {}
    stack = []
    now = None
    start = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                scope = ".".join(stack)
                if scope not in wanted:
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                bits = words[5] if len(words) > 6 and words[5].startswith("[") else None
                signal = signals.setdefault(code, Signal(width))
                signal.names.append((scope, name, bits))
        else:
            raise common.Unreadable("%s has no $enddefinitions" % path)
        if not signals:
            raise common.Unreadable("%s declares nothing in %s" % (path, ", ".join(scopes)))

        active = window is None
        for line in stream:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                if window is not None and not active and now > window[0]:
                    active = True
                    for signal in signals.values():
                        signal.since = window[0]
                if window is not None and now > window[1]:
                    now = window[1]
                    break
                if active and start is None:
                    start = window[0] if window is not None else now
            elif head in "01xzXZ" and len(line) > 1:
                signal = signals.get(line[1:].strip())
                if signal is not None:
                    _change(signal, head, now, active)
            elif head in "bB":
                value, code = line[1:].split()
                signal = signals.get(code)
                if signal is not None:
                    _change(signal, value, now, active)
            elif line.startswith("$dumpoff"):
                break
    if window is not None and (now is None or now < window[1]):
        raise common.Unreadable("%s ends before the window end %d" % (path, window[1]))
    if start is None or now is None or now <= start:
        raise common.Unreadable("%s holds no time span" % path)
    for signal in signals.values():
        _settle(signal, now)

    for signal in signals.values():
        for scope, name, bits in signal.names:
            wanted[scope][(name, bits)] = signal
    return wanted, start, now


def _bit_names(name, bits, width):
    if width == 1 and bits is None:
        return [name]
    match = re.match(r"\[(\d+):(\d+)\]", bits or "")
    high, low = (int(match.group(1)), int(match.group(2))) if match else (width - 1, 0)
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def _escape(name):
    return re.sub(r"([\[\]\\/.$])", r"\\\1", name)


def bit_activity(signals):
    """Bit name -> (T0, T1, TX, TC) of every bit of the scope."""
    activity = {}
    for (name, bits), signal in signals.items():
        for index, bit_name in enumerate(_bit_names(name, bits, len(signal.value))):
            activity[bit_name] = (signal.time0[index], signal.time1[index], signal.timex[index],
                                  signal.toggles[index])
    return activity


def write_saif(path, design, activity, nets, start, end):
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
             '(PROGRAM_NAME "scripts/vcd_saif.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             "(DURATION %d)" % (end - start), "(INSTANCE %s" % design, "  (NET"] + sorted(ports) + ["  )"]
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
