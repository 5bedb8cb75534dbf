#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# png_note.py : generator note in a PNG text chunk
# ---------------------------------------------------------------------------
"""Usage: png_note.py FILE.png KEY TEXT. The chunk goes right after IHDR,
and a chunk of the same key is replaced."""
import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position:position + 12 + length]
        position += 12 + length


def main():
    path, key, text = sys.argv[1:4]
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit("png_note.py: %s is not a PNG file" % path)
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    note = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    out = [data[:8]]
    for kind, chunk in chunks(data):
        if kind == b"tEXt" and chunk[8:].startswith(key.encode("latin-1") + b"\0"):
            continue
        out.append(chunk)
        if kind == b"IHDR":
            out.append(note)
    open(path, "wb").write(b"".join(out))


if __name__ == "__main__":
    main()
