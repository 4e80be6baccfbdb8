#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the write times of its library and structures set to zero.

The stream writer puts the time of writing into each BGNLIB and BGNSTR record, so two streams of one
layout differ in those bytes alone. Usage: gds_hash.py FILE... (one line "HASH  FILE" each). Exit 2 on a
file that is not a complete GDSII stream.
"""

import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def masked_hash(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    records = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            if length == 0 and ended:
                break  # padding after ENDLIB
            raise ValueError(f"bad record length {length} at byte {offset}")
        if records == 0 and record_type != 0x00:
            raise ValueError("the stream does not begin with a HEADER record")
        if record_type in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"time record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        if record_type == ENDLIB:
            ended = True
        offset += length
        records += 1
    if not ended:
        raise ValueError("no ENDLIB record")
    return hashlib.sha256(bytes(data)).hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_hash.py FILE...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{masked_hash(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_hash: {path}: {error}", file=sys.stderr)
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
