#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rtl_files.py : source files that one module needs
# ---------------------------------------------------------------------------
"""Print the packages, then the files of the named top module and of every
module that it instantiates, directly or below, found by name."""
import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PACKAGE = re.compile(r"^\s*package\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    texts = {path: COMMENT.sub(" ", open(path).read()) for path in args.files}
    owner = {}
    for path, text in texts.items():
        for name in MODULE.findall(text):
            owner[name] = path
    packages = [path for path, text in texts.items() if PACKAGE.search(text)]
    if args.top not in owner:
        sys.exit("rtl_files.py: no file defines module %s" % args.top)

    needed, queue = [], [owner[args.top]]
    while queue:
        path = queue.pop(0)
        if path in needed:
            continue
        needed.append(path)
        defined = set(MODULE.findall(texts[path]))
        for word in set(re.findall(r"\b(\w+)\s*(?:#\s*\(|\w+\s*\()", texts[path])):
            if word in owner and word not in defined:
                queue.append(owner[word])

    print(" ".join(packages + sorted(p for p in needed if p not in packages)))


if __name__ == "__main__":
    main()
