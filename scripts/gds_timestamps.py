#!/usr/bin/env python3
"""Clear the dates in a GDS file's library and structure headers, in place.

The stream writer stamps the time of writing into every BGNLIB and BGNSTR record, so two
builds of one layout differ in their digests. The dates are set to zero, as KLayout writes
them when told to leave time stamps out.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def clear(path):
    cleared = 0
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        position = 0
        while position + 4 <= len(data):
            length, record = struct.unpack_from(">HH", data, position)
            if length < 4:
                sys.exit(f"gds_timestamps: bad record length {length} at byte {position} of {path}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit(f"gds_timestamps: header of {length} bytes at byte {position} of {path}")
                data[position + 4:position + 28] = bytes(24)
                cleared += 1
            if record == 0x0400:
                break
            position += length
        else:
            sys.exit(f"gds_timestamps: {path} has no ENDLIB record")
        stream.seek(0)
        stream.write(data)
    if cleared == 0:
        sys.exit(f"gds_timestamps: no header records in {path}")
    print(f"gds_timestamps: {cleared} headers cleared in {path}")


if __name__ == "__main__":
    for name in sys.argv[1:]:
        clear(name)
