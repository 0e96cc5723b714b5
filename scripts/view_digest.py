#!/usr/bin/env python3
"""Prints the first 16 hex digits of each view's SHA-256, and of the GDS with its dates zeroed."""
import hashlib
import struct
import sys

# GDS records that carry the modification and access dates
DATED_RECORDS = (0x0102, 0x0502)


def gds_without_dates(path):
    data = bytearray(open(path, 'rb').read())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack('>HH', data[position:position + 4])
        if length < 4:
            break
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    if position != len(data):
        sys.exit(f'{path}: GDS records end at byte {position} of {len(data)}')
    return bytes(data)


width = max([16] + [len(path.rsplit('/', 1)[-1]) + 1 for path in sys.argv[1:]])
for path in sys.argv[1:]:
    content = open(path, 'rb').read()
    line = f'{path.rsplit("/", 1)[-1]:{width}} {hashlib.sha256(content).hexdigest()[:16]}'
    if path.endswith('.gds'):
        line += f'  without dates {hashlib.sha256(gds_without_dates(path)).hexdigest()[:16]}'
    print(line)
