#!/usr/bin/env python3
"""Set every time stamp of a GDSII file to one fixed date, in place."""

import argparse
import struct
import sys

# BGNLIB and BGNSTR each carry two dates (modified, accessed) of six 2-byte fields
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}
DATE_BYTES = 24
ENDLIB = 0x04


def fixed_date(text):
    year, month, day = (int(part) for part in text.split("-"))
    return struct.pack(">6h", year, month, day, 0, 0, 0) * 2


def stamp(data, date):
    offset = 0
    changed = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"record header cut off at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"record at byte {offset} has length {length}")
        if record in DATED_RECORDS:
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{DATED_RECORDS[record]} at byte {offset} has length {length}")
            start = offset + 4
            if data[start:start + DATE_BYTES] != date:
                data[start:start + DATE_BYTES] = date
                changed += 1
            dated += 1
        offset += length
        if record == ENDLIB:
            # a GDS may be padded with zeros after ENDLIB
            if any(data[offset:]):
                raise ValueError(f"data after ENDLIB at byte {offset}")
            return dated, changed
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--date", default="2000-01-01", help="YYYY-MM-DD written into every stamp")
    args = parser.parse_args()
    date = fixed_date(args.date)
    status = 0
    for path in args.gds:
        with open(path, "rb") as handle:
            data = bytearray(handle.read())
        try:
            dated, changed = stamp(data, date)
        except ValueError as error:
            print(f"FAIL gds_stamps: {path}: not a GDSII stream: {error}")
            status = 1
            continue
        if dated == 0:
            print(f"FAIL gds_stamps: {path}: no BGNLIB or BGNSTR record")
            status = 1
            continue
        with open(path, "wb") as handle:
            handle.write(data)
        print(f"gds_stamps: {path}: {dated} stamps, {changed} set to {args.date}")
    return status


if __name__ == "__main__":
    sys.exit(main())
