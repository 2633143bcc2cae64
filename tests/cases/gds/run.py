#!/usr/bin/env python3
# Cases of the GDS record compare: byte-edited copies of a layout, each with its expected exit code
#
# dates:     every BGNLIB and BGNSTR date set to 2000-01-01, nothing else: equal but for the dates (0)
# moved:     one BOUNDARY of the top cell moved by 1 um in x, all of its points: differs (1)
# property:  one PROPVALUE byte changed: differs (1)
# truncated: the last 100 bytes cut off: not a complete stream (2)
# The moved copy is kept for the XOR (scripts/gds_xor.py --exact), which must fail on it too.

import argparse
import os
import struct
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
RECORDS = os.path.join(ROOT, "scripts", "gds_records.py")

BGNLIB, UNITS, BGNSTR, STRNAME, BOUNDARY, XY, PROPVALUE, ENDLIB = \
    0x01, 0x03, 0x05, 0x06, 0x08, 0x10, 0x2C, 0x04


def log(message):
    print("gds-cases: %s" % message, flush=True)


def records(data):
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        yield position, length, kind
        if kind == ENDLIB or length < 4:
            return
        position += length


def make_cases(source, folder, top):
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    items = list(records(data))

    # Database unit in metres, from UNITS (two 8-byte GDS reals)
    def real(offset):
        raw = data[offset:offset + 8]
        sign = -1 if raw[0] & 0x80 else 1
        exponent = (raw[0] & 0x7F) - 64
        mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
        return sign * mantissa * 16 ** exponent
    units = next(offset for offset, _, kind in items if kind == UNITS)
    metres = real(units + 12)
    shift = int(round(1e-6 / metres))

    # The top cell's structure and its last BOUNDARY
    structure = None
    boundary = None
    for index, (offset, length, kind) in enumerate(items):
        if kind == STRNAME:
            structure = bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()
        elif kind == BOUNDARY and structure == top:
            boundary = index
    if boundary is None:
        raise SystemExit("gds-cases: no BOUNDARY in cell %s of %s" % (top, source))
    xy = next(index for index in range(boundary, len(items)) if items[index][2] == XY)
    cases = {}

    # Dates only
    dated = bytearray(data)
    for offset, _, kind in items:
        if kind in (BGNLIB, BGNSTR):
            dated[offset + 4:offset + 28] = struct.pack(">12H", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)
    cases["dates"] = (dated, 0)

    # One shape moved
    moved = bytearray(data)
    offset, length, _ = items[xy]
    points = (length - 4) // 8
    for point in range(points):
        position = offset + 4 + 8 * point
        x = struct.unpack_from(">i", moved, position)[0]
        struct.pack_into(">i", moved, position, x + shift)
    log("moved the BOUNDARY at offset %d of cell %s: %d points, x + %d database units (1 um)"
        % (items[boundary][0], top, points, shift))
    cases["moved"] = (moved, 1)

    # One property value changed
    changed = bytearray(data)
    offset, length, _ = next(item for item in items if item[2] == PROPVALUE)
    changed[offset + 4] ^= 0x01
    log("changed the first byte of the PROPVALUE at offset %d" % offset)
    cases["property"] = (changed, 1)

    # Cut short
    cases["truncated"] = (data[:-100], 2)

    paths = {}
    for name, (content, code) in cases.items():
        path = os.path.join(folder, name + ".gds")
        with open(path, "wb") as stream:
            stream.write(content)
        paths[name] = (path, code)
        log("wrote %s" % path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="Run the GDS record compare on byte-edited copies of a layout")
    parser.add_argument("gds")
    parser.add_argument("folder")
    parser.add_argument("--top", default="frc")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    cases = make_cases(args.gds, args.folder, args.top)

    failed = 0
    for name, (path, code) in cases.items():
        log_path = os.path.join(args.folder, name + ".log")
        with open(log_path, "w") as stream:
            result = subprocess.run([sys.executable, RECORDS, args.gds, path], stdout=stream,
                                    stderr=subprocess.STDOUT)
        lines = open(log_path).read().splitlines()
        verdict = [line for line in lines if "PASS" in line or "FAIL" in line]
        if result.returncode == code:
            log("case %s passed (exit %d): %s" % (name, result.returncode, verdict[-1] if verdict else ""))
        else:
            failed += 1
            log("case %s FAILED: exit %d, expected %d, in %s" % (name, result.returncode, code, log_path))
        for line in lines:
            if "differ:" in line or "not a complete" in line or line.startswith("gds-records:   byte "):
                log("  %s" % line.replace("gds-records: ", ""))
    log("%d cases, %d failed" % (len(cases), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
