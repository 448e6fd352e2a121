# ------------------------------------------------------------------------------
# gds_stable.py
# GDS copy with its write times cleared
# ------------------------------------------------------------------------------

import argparse
import os
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# Two sets of year, month, day, hour, minute and second, as 2-byte integers
STAMP_BYTES = 24


class Unreadable(Exception):
    pass


def clear_stamps(data):
    """Zero the dates of the library and structure headers in place."""
    size = len(data)
    position = 0
    libraries = 0
    structures = 0
    record_type = None

    while position < size:
        if position + 4 > size:
            raise Unreadable(f"record header cut off at byte {position}")
        length, record_type = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > size:
            raise Unreadable(f"record of length {length} at byte {position}")
        if position == 0 and record_type != HEADER:
            raise Unreadable("no HEADER record at the start")

        if record_type in (BGNLIB, BGNSTR):
            if length != 4 + STAMP_BYTES:
                raise Unreadable(f"date record of length {length} at byte {position}")
            data[position + 4:position + length] = bytes(STAMP_BYTES)
            if record_type == BGNLIB:
                libraries += 1
            else:
                structures += 1

        position += length
        if record_type == ENDLIB:
            break

    if record_type != ENDLIB:
        raise Unreadable("no ENDLIB record")

    # Some writers pad the stream to a block boundary with zeros
    if any(data[position:]):
        raise Unreadable(f"data after ENDLIB at byte {position}")
    if libraries != 1:
        raise Unreadable(f"{libraries} library headers")
    return structures


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with its write times cleared.")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    try:
        with open(arguments.source, "rb") as stream:
            data = bytearray(stream.read())
        structures = clear_stamps(data)
    except (OSError, Unreadable) as error:
        print(f"ERROR {arguments.source}: {error}")
        return 2

    # Write beside the target and rename, so a failed run leaves no partial GDS
    partial = arguments.target + ".partial"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, arguments.target)
    print(f"{arguments.target}: dates cleared in 1 library and {structures} structure headers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
