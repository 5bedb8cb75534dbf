#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_dates.py : copy of a GDS with its dates cleared
# ---------------------------------------------------------------------------
"""Usage: gds_dates.py IN.gds OUT.gds

The stream writer puts the time of writing into the library header and into
every cell (BGNLIB and BGNSTR). Both dates are set to zero here, as the
writer itself does when told not to stamp, so that the same database gives
the same bytes. Nothing else in the file is changed.
"""
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = bytes(24)


def clear_dates(data):
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        raise ValueError("no GDS header record")
    position = 0
    cells = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError("bad record of length %d at byte %d" % (length, position))
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("date record of length %d at byte %d" % (length, position))
            data[position + 4:position + 28] = DATES
            cells += kind == BGNSTR
        position += length
        if kind == ENDLIB:
            return cells
    raise ValueError("no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[0])
    source, target = sys.argv[1:]
    data = bytearray(open(source, "rb").read())
    try:
        cells = clear_dates(data)
    except ValueError as error:
        sys.exit("gds_dates.py: %s: %s" % (source, error))

    # written beside, then renamed
    partial = target + ".tmp"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, target)
    print("gds_dates.py: %s: dates cleared in the library and %d cell%s" % (target, cells, "s"[cells == 1:]))


if __name__ == "__main__":
    main()
