#!/usr/bin/env python3
"""Copy a GDSII stream with every time stamp set to one fixed date.

The layout writer stamps the library (BGNLIB) and each structure (BGNSTR)
with the time of writing, so two builds of one layout differ in those bytes
alone. This copy sets the modification and access dates of both records to
SOURCE_DATE_EPOCH (UTC) when it is set, and to 1970-01-01 00:00:00
otherwise; every other record is copied byte for byte. The stream is read
record by record, and a record that runs past the end of the file, or a
stamp record of the wrong length, is an error.

    gds_stamp.py IN.gds OUT.gds
    gds_stamp.py --check FILE.gds     fails unless every stamp is the fixed one
"""

import argparse
import os
import struct
import sys
import time

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
STAMP_RECORDS = (BGNLIB, BGNSTR)
STAMP_BYTES = 24  # two dates of six 16-bit fields each


def fixed_stamp():
    epoch = int(os.environ.get("SOURCE_DATE_EPOCH", "0"))
    t = time.gmtime(epoch)
    date = (t.tm_year, t.tm_mon, t.tm_mday, t.tm_hour, t.tm_min, t.tm_sec)
    return struct.pack(">12h", *(date + date))


def records(data):
    pos = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"truncated record header at byte {pos}")
        length, kind = struct.unpack_from(">HH", data, pos)
        if length < 4 or pos + length > len(data):
            raise ValueError(f"record at byte {pos} has length {length}, past the end")
        yield pos, length, kind
        pos += length
        if kind == ENDLIB:
            return
    raise ValueError("no ENDLIB record")


def stamp(data, stamp_bytes):
    out = bytearray(data)
    count = 0
    for pos, length, kind in records(data):
        if kind in STAMP_RECORDS:
            if length != 4 + STAMP_BYTES:
                raise ValueError(f"stamp record at byte {pos} has length {length}")
            out[pos + 4:pos + 4 + STAMP_BYTES] = stamp_bytes
            count += 1
    return bytes(out), count


def check(data, stamp_bytes):
    bad = 0
    count = 0
    for pos, length, kind in records(data):
        if kind in STAMP_RECORDS:
            count += 1
            if data[pos + 4:pos + 4 + STAMP_BYTES] != stamp_bytes:
                bad += 1
    return count, bad


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.gds, "rb") as handle:
        data = handle.read()
    fixed = fixed_stamp()
    try:
        if args.check:
            count, bad = check(data, fixed)
            if count == 0 or bad:
                print(f"GDS STAMP FAIL: {args.gds}: {bad} of {count} stamp records "
                      "differ from the fixed date")
                return 1
            print(f"GDS STAMP PASS: {args.gds}: {count} stamp records at the fixed date")
            return 0
        if not args.out:
            parser.error("OUT.gds is needed without --check")
        out, count = stamp(data, fixed)
    except ValueError as error:
        print(f"GDS STAMP FAIL: {args.gds}: {error}")
        return 1
    if count == 0:
        print(f"GDS STAMP FAIL: {args.gds}: no BGNLIB or BGNSTR record")
        return 1
    tmp = args.out + ".tmp"
    with open(tmp, "wb") as handle:
        handle.write(out)
    os.replace(tmp, args.out)
    print(f"gds_stamp: {args.out}: {count} stamp records set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
