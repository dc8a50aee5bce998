#!/usr/bin/env python3
"""Compare two GDS streams record by record.

Usage: gds_records_diff.py A.gds B.gds

Prints the number of records in each and, by record type, how many records differ. Two streams
of one layout written at different times differ only in their BGNLIB and BGNSTR records, which
hold the library's and each structure's dates. Exits 1 when any other record differs or the
record counts differ.
"""
import collections
import struct
import sys

NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x05: "BGNSTR", 0x06: "STRNAME"}


# Split a stream into its records
def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    index = 0
    while index < len(data):
        length = struct.unpack(">H", data[index:index + 2])[0]
        if length == 0:
            break
        yield data[index + 2], data[index:index + length]
        index += length


def main():
    first = list(records(sys.argv[1]))
    second = list(records(sys.argv[2]))
    print(f"gds_records_diff: {len(first)} and {len(second)} records")
    differing = collections.Counter()
    for (kind, record), (_, other) in zip(first, second):
        if record != other:
            differing[NAMES.get(kind, f"0x{kind:02x}")] += 1
    print("gds_records_diff: differing records by type:", dict(differing) or "none")
    dated = {"BGNLIB", "BGNSTR"}
    sys.exit(0 if len(first) == len(second) and set(differing) <= dated else 1)


if __name__ == "__main__":
    main()
