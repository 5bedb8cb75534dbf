#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed partition against its floorplan and scan rules
# ---------------------------------------------------------------------------
"""Exits 1 when a check fails, and 2 when an input cannot be read."""
import argparse
import fnmatch
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
ROTATED = {"E", "W", "FE", "FW"}
EDGES = ("left", "right", "top", "bottom")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                masters[match.group(1)] = {
                    "width": float(size.group(1)),
                    "height": float(size.group(2)),
                    "class": kind.group(1) if kind else "CORE",
                }
    return masters


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "scale": scale}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        raise Unreadable("%s has no rows" % path)
    design["rows"] = rows

    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            components.append({"name": name, "master": master, "placed": False})
            continue
        components.append({"name": name, "master": master, "placed": True, "status": place.group(1),
                           "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale,
                           "orient": place.group(4)})
    design["components"] = components

    pins = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        pins.append({"name": name, "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / scale if place else None,
                     "y": int(place.group(2)) / scale if place else None,
                     "use": use.group(1) if use else "SIGNAL"})
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"^\s*-\s+PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.S | re.M):
        if re.search(r"\+\s+(SOFT|PARTIAL)", match.group(1)):
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
            blockages.append([int(v) / scale for v in rect.groups()])
    design["blockages"] = blockages

    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
    design["nets"] = nets

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def check_utilization(design, masters, args, report):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows))
    row_height = min(masters[c["master"]]["height"] for c in design["components"]
                     if masters.get(c["master"], {}).get("class") == "CORE") if design["components"] else 0
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in design["components"])
    utilization = used / core_area
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report("utilization", abs(utilization - args.utilization) <= args.utilization_tolerance,
           "%.1f%% against %.1f%% +- %.1f" % (100 * utilization, 100 * args.utilization,
                                              100 * args.utilization_tolerance))
    report("aspect", abs(aspect - args.aspect) <= 0.05 * args.aspect,
           "%.3f against %.3f (core %.2f x %.2f um)" % (aspect, args.aspect, core[2] - core[0], core[3] - core[1]))


def check_macros(design, masters, halo, report):
    faults, placed = [], 0
    boxes = []
    for component in design["components"]:
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        if not component["placed"]:
            faults.append("%s is not placed" % component["name"])
            continue
        placed += 1
        if component["orient"] in ROTATED:
            faults.append("%s is turned (%s)" % (component["name"], component["orient"]))
        boxes.append(box_of(component, masters))
    report("macro_orientation", placed > 0 and not faults, "%d macros%s" % (placed, "".join("; " + f for f in faults)))
    return boxes


def check_keepouts(design, masters, macro_boxes, halo, report):
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes]
    keepouts += [tuple(b) for b in design["blockages"]]
    faults = []
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or PHYSICAL.match(component["master"]) or not component["placed"]:
            continue
        box = box_of(component, masters)
        if any(overlaps(box, keepout) for keepout in keepouts):
            faults.append(component["name"])
    report("keepouts", not faults, "%d keep-outs, %d cells inside%s" % (
        len(keepouts), len(faults), (": " + " ".join(faults[:5])) if faults else ""))


def pin_edge(pin, die):
    distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                 "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, sides, report):
    faults, counted = [], 0
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"].replace("\\", "")
        if pin["x"] is None:
            faults.append("%s is not placed" % name)
            continue
        expected = next((edge for pattern, edge in sides if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))), None)
        counted += 1
        edge = pin_edge(pin, design["die"])
        if expected and edge != expected:
            faults.append("%s on the %s edge, not %s" % (name, edge, expected))
    report("pin_sides", counted > 0 and not faults, "%d pins%s" % (counted, "".join("; " + f for f in faults[:8])))


def check_chains(design, masters, args, report):
    pins_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of.setdefault((instance, pin), net)
    master_of = {c["name"]: c["master"] for c in design["components"]}
    scan_flops = {c["name"] for c in design["components"] if re.match(r"^SDF[HL]", c["master"])}

    def next_stop(net, depth=0):
        """The scan input or scan output port that a net reaches, through buffers
        and the inverter pairs that repair puts in."""
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" and re.match(r"%s\[\d+\]$" % args.scan_out, pin.replace("\\", "")):
                return ("out", pin)
            if instance in scan_flops and pin == "SI":
                return ("flop", instance)
        if depth < 8:
            for instance, pin in design["nets"].get(net, []):
                if instance != "PIN" and BUFFER.match(master_of.get(instance, "")) and pin == "A":
                    found = next_stop(pins_of.get((instance, "Y")), depth + 1)
                    if found:
                        return found
        return None

    lengths, faults, seen = [], [], set()
    for pin in design["pins"]:
        name = pin["name"].replace("\\", "")
        if not re.match(r"%s\[\d+\]$" % args.scan_in, name):
            continue
        net = pins_of.get(("PIN", pin["name"]))
        length, stop = 0, next_stop(net) if net else None
        while stop and stop[0] == "flop":
            if stop[1] in seen:
                faults.append("%s meets %s twice" % (name, stop[1]))
                break
            seen.add(stop[1])
            length += 1
            stop = next_stop(pins_of.get((stop[1], "QN")))
        if not stop or stop[0] != "out":
            faults.append("%s reaches no scan output" % name)
        lengths.append(length)
    if len(lengths) != args.chains:
        faults.append("%d chains, not %d" % (len(lengths), args.chains))
    if len(seen) != len(scan_flops):
        faults.append("%d of %d scan flops are on no chain" % (len(scan_flops) - len(seen), len(scan_flops)))
    longest = max(lengths) if lengths else 0
    if longest > args.max_chain:
        faults.append("longest chain %d flops, over %d" % (longest, args.max_chain))
    report("scan_chains", not faults and len(scan_flops) > 0, "%d chains, %d flops, longest %d%s" % (
        len(lengths), len(seen), longest, "".join("; " + f for f in faults[:6])))


def check_layers(design, settings, args, report):
    top = layer_number(settings.get("MAX_ROUTING_LAYER"))
    limit = layer_number(args.max_layer)
    faults = []
    if top is None or top > limit:
        faults.append("MAX_ROUTING_LAYER %s" % settings.get("MAX_ROUTING_LAYER"))
    for pin in design["pins"]:
        number = layer_number(pin["layer"])
        if number is None or number > limit:
            faults.append("pin %s on %s" % (pin["name"], pin["layer"]))
    for layer in sorted(design["supply_layers"]):
        if layer_number(layer) > limit:
            faults.append("supply wires on %s" % layer)
    report("routing_layers", not faults, "up to %s%s" % (args.max_layer, "".join("; " + f for f in faults[:6])))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the layout flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=0.03)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-chain", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--side", action="append", default=[], help="EDGE:PATTERN, first match wins")
    args = parser.parse_args()

    failures = []

    def report(name, ok, detail):
        print("floorplan: %-18s %s  %s" % (name, "pass" if ok else "FAIL", detail))
        if not ok:
            failures.append(name)

    try:
        masters = read_lefs(args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"]} - set(masters))
        if unknown:
            raise Unreadable("masters with no LEF: %s" % " ".join(unknown[:5]))
        halo = float(settings["MACRO_HALO"])
        sides = []
        for entry in args.side:
            edge, pattern = entry.split(":", 1)
            if edge not in EDGES:
                raise Unreadable("unknown edge %s" % edge)
            sides.append((pattern, edge))
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print("floorplan: cannot check: %s" % error)
        sys.exit(2)

    check_utilization(design, masters, args, report)
    macro_boxes = check_macros(design, masters, halo, report)
    check_keepouts(design, masters, macro_boxes, halo, report)
    check_pins(design, sides, report)
    check_chains(design, masters, args, report)
    check_layers(design, settings, args, report)

    if failures:
        print("floorplan: %d checks failed" % len(failures))
        sys.exit(1)
    print("floorplan: all passed")


if __name__ == "__main__":
    main()
