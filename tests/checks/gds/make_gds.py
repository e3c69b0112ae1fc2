#!/usr/bin/env python3
"""Write a tiny GDS for the comparison's tests: one structure with one box.

Usage: make_gds.py OUT MINUTE X [cut]. MINUTE goes into the header dates,
X is the box's west edge in database units, and 'cut' drops the last bytes.
"""
import struct
import sys


def record(kind, datatype, body=b""):
    return struct.pack(">HBB", 4 + len(body), kind, datatype) + body


def main():
    out, minute, x = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    date = struct.pack(">12h", 2026, 12, 22, 10, minute, 0, 2026, 12, 22, 10, minute, 0)
    box = struct.pack(">10i", x, 0, x + 100, 0, x + 100, 50, x, 50, x, 0)
    data = b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),          # HEADER
        record(0x01, 0x02, date),                             # BGNLIB
        record(0x02, 0x06, b"TEST"),                          # LIBNAME
        record(0x03, 0x05, bytes(16)),                        # UNITS
        record(0x05, 0x02, date),                             # BGNSTR
        record(0x06, 0x06, b"TOP\0"),                         # STRNAME
        record(0x08, 0x00),                                   # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", 8)),             # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),             # DATATYPE
        record(0x10, 0x03, box),                              # XY
        record(0x11, 0x00),                                   # ENDEL
        record(0x07, 0x00),                                   # ENDSTR
        record(0x04, 0x00),                                   # ENDLIB
    ])
    if len(sys.argv) > 4 and sys.argv[4] == "cut":
        data = data[:-6]
    open(out, "wb").write(data)


if __name__ == "__main__":
    main()
