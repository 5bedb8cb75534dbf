#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_port.py : netlist copy with one output port made a wire
# ---------------------------------------------------------------------------
"""Copy a flat structural netlist with the named output port turned into an
inner wire, so that a comparison can leave that port out."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_port.py NETLIST PORT OUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_port.py: no module header in %s" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("drop_port.py: %s is not a port of %s" % (port, source))
    kept = ",".join(" " + name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("drop_port.py: no output declaration of %s" % port)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
