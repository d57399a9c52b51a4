#!/usr/bin/env python3
import os
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATES = 24  # modification and access time, six 2-byte fields each


def clear(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    cleared = 0
    changed = False

    # RECORD WALK
    while True:
        if position + 4 > len(data):
            sys.exit(f"clear_gds_dates: {path}: no ENDLIB record")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            sys.exit(f"clear_gds_dates: {path}: bad record at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                sys.exit(f"clear_gds_dates: {path}: date record of {length} bytes at byte {position}")
            dates = slice(position + 4, position + length)
            if any(data[dates]):
                data[dates] = bytes(DATES)
                changed = True
            cleared += 1
        if record == ENDLIB:
            break
        position += length

    # Rewrite only when a date was set, so that a second pass leaves the file and its time alone.
    if changed:
        temporary = path + ".dates"
        with open(temporary, "wb") as stream:
            stream.write(data)
        os.replace(temporary, path)
    print(f"clear_gds_dates: {path}: {cleared} date records {'cleared' if changed else 'already clear'}")


for path in sys.argv[1:]:
    clear(path)
