#!/usr/bin/env python3
"""Compare two GDS files record by record.

Only the date fields of the library and structure headers (BGNLIB, BGNSTR)
are left out, since the stream-out writes the time of the run into them.
Exits 1 when the files differ anywhere else or a record cannot be read.
"""
import sys


def records(path):
    data = open(path, 'rb').read()
    pos = 0
    while pos < len(data):
        size = int.from_bytes(data[pos:pos+2], 'big')
        if size < 4 or pos + size > len(data):
            print(f"compare_gds: FAIL {path}: unreadable or cut-short record at byte {pos}")
            sys.exit(1)
        kind = data[pos+2]
        body = data[pos+4:pos+size]
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: 12 date words
            body = b'\0' * len(body)
        yield kind, body
        pos += size


def main():
    if len(sys.argv) != 3:
        print("usage: compare_gds.py A.gds B.gds")
        sys.exit(2)
    try:
        a = list(records(sys.argv[1]))
        b = list(records(sys.argv[2]))
    except OSError as error:
        print(f"compare_gds: FAIL cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
    dates = sum(1 for kind, _ in a if kind in (0x01, 0x05))
    if a != b:
        first = next((i for i, (x, y) in enumerate(zip(a, b)) if x != y), min(len(a), len(b)))
        print(f"compare_gds: FAIL the files differ from record {first} on ({len(a)} and {len(b)} records)")
        sys.exit(1)
    print(f"compare_gds: PASS same apart from dates, {len(a)} records, {dates} header dates")


if __name__ == "__main__":
    main()
