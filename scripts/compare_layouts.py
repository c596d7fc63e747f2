#!/usr/bin/env python3
"""Compare the final DEF and GDS of both levels between two build folders.

DEF files must be equal byte for byte. GDS files must be equal record for record, with the
modification and access dates of BGNLIB and BGNSTR masked, since the stream writer stamps the
time of the run there. Exits 1 on any difference and 2 when a file is missing or unreadable.
"""

import argparse
import hashlib
import os
import struct
import sys

LAYOUTS = {
    "audio_tile": "audio_tile/results/asap7/audio_tile/base",
    "audio_array": "audio_array/results/asap7/audio_array/base",
}
DATED_RECORDS = (0x0102, 0x0502)


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def gds_digest(path):
    data = read(path)
    hasher = hashlib.sha256()
    offset = 0
    kind = None
    while offset < len(data) and kind != 0x0400:
        if offset + 4 > len(data):
            raise Unreadable(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise Unreadable(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED_RECORDS:
            if len(body) != 24:
                raise Unreadable(f"{path}: date record of {len(body)} bytes at byte {offset}")
            body = bytes(24)
        hasher.update(data[offset:offset + 4])
        hasher.update(body)
        offset += length
    if kind != 0x0400:
        raise Unreadable(f"{path}: no ENDLIB record")
    return hasher.hexdigest()


def compare(reference, candidate):
    differences = 0
    for level, folder in LAYOUTS.items():
        for name in ("6_final.def", "6_final.gds"):
            first = os.path.join(reference, folder, name)
            second = os.path.join(candidate, folder, name)
            if name.endswith(".def"):
                left = hashlib.sha256(read(first)).hexdigest()
                right = hashlib.sha256(read(second)).hexdigest()
                how = "bytes"
            else:
                left = gds_digest(first)
                right = gds_digest(second)
                how = "records, dates masked"
            same = left == right
            differences += not same
            print(f"{'SAME' if same else 'DIFFERENT'} {level} {name} ({how}) {left[:16]} {right[:16]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="build folder of the reference release")
    parser.add_argument("candidate", help="build folder to compare")
    arguments = parser.parse_args()
    try:
        differences = compare(arguments.reference, arguments.candidate)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    print(f"{differences} of {2 * len(LAYOUTS)} files differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
