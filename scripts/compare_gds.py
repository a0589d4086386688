#!/usr/bin/env python3
"""Compares two GDS streams record by record, leaving out the dates of the library and its cells.

Two builds of one layout write the same records but different dates (BGNLIB, BGNSTR). Exit 0 when
every other record is equal, 1 at the first record that differs, 2 when a file cannot be read.
"""
import argparse
import struct
import sys

DATED = {0x0102: 'BGNLIB', 0x0502: 'BGNSTR'}


def records(path):
    with open(path, 'rb') as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: record header cut off at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {offset}')
        body = data[offset + 4:offset + length]
        yield offset, kind, (b'' if kind in DATED else body)
        offset += length
        if kind == 0x0400:  # ENDLIB
            return
    raise ValueError(f'{path}: no ENDLIB record')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first')
    parser.add_argument('second')
    args = parser.parse_args()
    count = 0
    try:
        pairs = zip(records(args.first), records(args.second))
        for (at_first, kind_first, body_first), (at_second, kind_second, body_second) in pairs:
            if kind_first != kind_second or body_first != body_second:
                print(f'compare_gds: record {count} differs (byte {at_first} of {args.first}, '
                      f'byte {at_second} of {args.second})')
                return 1
            count += 1
        # zip stops at the shorter stream; both end on ENDLIB, so a longer one differs.
        left = sum(1 for _ in records(args.first)) - count
        right = sum(1 for _ in records(args.second)) - count
        if left or right:
            print(f'compare_gds: one stream has {abs(left - right)} records more')
            return 1
    except (OSError, ValueError) as error:
        print(f'compare_gds: {error}')
        return 2
    print(f'compare_gds: {count} records equal, dates aside')
    return 0


if __name__ == '__main__':
    sys.exit(main())
