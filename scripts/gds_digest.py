#!/usr/bin/env python3
# Digest of a GDS file without its dates
#
# The GDS writer stamps the library and every structure with the time of the
# merge, so two builds of one layout differ byte for byte. This digest is the
# SHA-256 of every record with the dates of the BGNLIB and BGNSTR records set
# to zero, so equal digests mean equal layouts to the byte.

import argparse
import hashlib
import struct
import sys

HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = 0
    records = 0
    dated = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of {length} bytes at byte {position} runs past the file's end")
        if records == 0 and kind != HEADER:
            raise ValueError("the file does not start with a HEADER record")
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            record = record[:4] + bytes(DATE_BYTES)
            dated += 1
        hasher.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    # The writer may pad the file after ENDLIB with zeros only.
    if any(data[position:]):
        raise ValueError(f"{len(data) - position} bytes after ENDLIB are not padding")
    return hasher.hexdigest(), records, dated


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of GDS files with their dates set to zero")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    failed = False
    for path in args.gds:
        try:
            value, records, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: gds digest: {path}: {error}")
            failed = True
            continue
        print(f"{value}  {path}  ({records} records, {dated} dates zeroed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
