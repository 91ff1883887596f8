#!/usr/bin/env python3
"""Copy a GDS with the dates of its library and structures set to zero"""

import argparse
import os
import struct
import sys

# Record types whose twelve two-byte words are the modification and access
# dates: BGNLIB and BGNSTR
DATED = {0x0102, 0x0502}
HEADER = 0x0002
ENDLIB = 0x0400


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    data = bytearray(open(arguments.source, "rb").read())
    if len(data) < 4 or struct.unpack_from(">H", data, 2)[0] != HEADER:
        print(f"{arguments.source}: not a GDS stream")
        sys.exit(2)

    # Walk the records, and zero the dates in place
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            print(f"{arguments.source}: broken record at byte {offset}")
            sys.exit(2)
        if kind in DATED:
            if length != 28:
                print(f"{arguments.source}: date record of {length} bytes at byte {offset}")
                sys.exit(2)
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        offset += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        print(f"{arguments.source}: no end of library")
        sys.exit(2)

    # Keep any padding after the end as it is
    with open(arguments.target + ".tmp", "wb") as handle:
        handle.write(data)
    os.replace(arguments.target + ".tmp", arguments.target)
    print(f"{arguments.target}: {len(data)} bytes, dates cleared in {dated} records")


if __name__ == "__main__":
    main()
