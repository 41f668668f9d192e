#!/usr/bin/env python3
"""Tells whether two GDSII files are equal record for record but for the
time stamps of the library and of each structure (BGNLIB and BGNSTR).
Prints the first record that differs and exits 1 there; exits 2 on a file
that does not parse."""
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: twelve two-byte date fields


def records(path):
    with open(path, "rb") as gds:
        data = gds.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        kind = int.from_bytes(data[at + 2:at + 4], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {at}")
        body = data[at + 4:at + length]
        yield at, kind, (b"" if kind in DATED else body)
        at += length
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py A.gds B.gds")
        return 2
    first, second = sys.argv[1:]
    try:
        count = 0
        left_records = records(first)
        right_records = records(second)
        while True:
            left = next(left_records, None)
            right = next(right_records, None)
            if left is None and right is None:
                break
            if left is None or right is None or left[1:] != right[1:]:
                where = left[0] if left else right[0]
                print(f"differ at record {count} (byte {where} of {first if left else second})")
                return 1
            count += 1
    except ValueError as error:
        print(error)
        return 2
    print(f"{count} records equal but for the time stamps of BGNLIB and BGNSTR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
