#!/usr/bin/env python3
"""GDS copy without time stamps."""

import argparse
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.gds, "rb") as stream:
        data = bytearray(stream.read())

    # clear the modification and access times of the library and each cell
    offset = 0
    records = 0
    dates = 0
    ended = False
    while offset < len(data):
        if ended:
            if any(data[offset:]):
                fail(f"{args.gds}: data after ENDLIB at byte {offset}")
            break
        if offset + 4 > len(data):
            fail(f"{args.gds}: record header cut at byte {offset}")
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"{args.gds}: record of {length} bytes at byte {offset} does not fit the stream")
        if record_type in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                fail(f"{args.gds}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = bytes(DATE_BYTES)
            dates += 1
        elif record_type == ENDLIB:
            ended = True
        offset += length
        records += 1
    if not ended:
        fail(f"{args.gds}: no ENDLIB record")

    with open(args.out, "wb") as stream:
        stream.write(data)
    print(f"Wrote {args.out}: {records} records, {dates} dates cleared, {len(data)} bytes")


if __name__ == "__main__":
    main()
