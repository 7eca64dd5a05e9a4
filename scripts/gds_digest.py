#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structure headers left out."""

import hashlib
import sys

# BGNLIB and BGNSTR hold the time of writing, so two writes of one layout differ there alone.
DATED_RECORDS = {0x0102, 0x0502}
ENDLIB = 0x0400


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    records = dated = 0
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        kind = int.from_bytes(data[at + 2:at + 4], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: broken record at byte {at}")
        if kind in DATED_RECORDS:
            hasher.update(data[at + 2:at + 4])
            dated += 1
        else:
            hasher.update(data[at:at + length])
        records += 1
        at += length
        if kind == ENDLIB:
            return hasher.hexdigest(), records, dated
    raise ValueError(f"{path}: no end of library")


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS...")
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records, dated = digest(path)
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, {dated} dates left out)")
    return status


if __name__ == "__main__":
    sys.exit(main())
