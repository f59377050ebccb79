#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# GDS records whose payload starts with the modification and access dates.
DATED = {0x0102, 0x0502}


def gds_digest(path):
    digest = hashlib.sha256()
    data = open(path, "rb").read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in DATED:
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


# A DEF is taken byte for byte, a GDS with its dates set to zero, since release 1.2's GDS was
# written with them.
parser = argparse.ArgumentParser()
parser.add_argument("--check", help="file of recorded digests, one 'DIGEST PATH' a line")
parser.add_argument("files", nargs="*")
args = parser.parse_args()

if args.check:
    failed = 0
    for line in open(args.check):
        if not line.strip() or line.startswith("#"):
            continue
        recorded, path = line.split()
        try:
            found = digest(path)
        except OSError as error:
            print(f"FAIL  {path}: {error.strerror}")
            failed += 1
            continue
        if found == recorded:
            print(f"same  {path}")
        else:
            print(f"FAIL  {path}: {found} against the recorded {recorded}")
            failed += 1
    print("LAYOUTS " + ("DIFFER" if failed else "EQUAL"))
    sys.exit(1 if failed else 0)

for path in args.files:
    print(f"{digest(path)} {path}")
