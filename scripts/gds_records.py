#!/usr/bin/env python3
# Record-by-record compare of two GDS files, with the date records set equal
#
# A GDS stream is a list of records: a 2-byte length (header included), a 1-byte record type and a
# 1-byte data type. BGNLIB and BGNSTR each hold 12 two-byte integers: the modification and the access
# date and time. The script reads both files record by record, checks that each is a complete stream,
# copies the second file's 24 date bytes from the first file's, and then compares the two byte for
# byte. It lists every differing byte by record type, with the offsets.
#
# Exit 0: the files are equal but for their dates. Exit 1: a byte outside the dates differs, or the
# record lists differ. Exit 2: a file can't be read or is not a complete stream.

import argparse
import collections
import hashlib
import struct
import sys

RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
    0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH", 0x10: "XY", 0x11: "ENDEL",
    0x12: "SNAME", 0x13: "COLROW", 0x15: "NODE", 0x16: "TEXTTYPE", 0x17: "PRESENTATION",
    0x19: "STRING", 0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE", 0x1F: "REFLIBS", 0x20: "FONTS",
    0x21: "PATHTYPE", 0x22: "GENERATIONS", 0x23: "ATTRTABLE", 0x26: "ELFLAGS", 0x2A: "NODETYPE",
    0x2B: "PROPATTR", 0x2C: "PROPVALUE", 0x2D: "BOX", 0x2E: "BOXTYPE", 0x2F: "PLEX",
    0x32: "TAPENUM", 0x33: "TAPECODE", 0x36: "FORMAT", 0x37: "MASK", 0x38: "ENDMASKS",
}

# Records that carry dates: 12 two-byte integers after the 4-byte header
DATE_RECORDS = (0x01, 0x05)
DATE_FIELDS = ["modification year", "modification month", "modification day", "modification hour",
               "modification minute", "modification second", "access year", "access month",
               "access day", "access hour", "access minute", "access second"]

# Element records, counted per file
ELEMENTS = (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D)


class StreamError(Exception):
    pass


def log(message):
    print("gds-records: %s" % message, flush=True)


def walk(data, path):
    """Offsets and types of every record; raises StreamError where the stream is not complete."""
    offsets = []
    types = bytearray()
    position = 0
    size = len(data)
    ended = False
    while position < size:
        if size - position < 4:
            raise StreamError("%s: %d bytes after the last record at offset %d, too few for a header"
                              % (path, size - position, position))
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2:
            raise StreamError("%s: record at offset %d has length %d" % (path, position, length))
        if position + length > size:
            raise StreamError("%s: record %s at offset %d runs %d bytes past the end"
                              % (path, RECORD_NAMES.get(kind, "0x%02x" % kind), position,
                                 position + length - size))
        if kind not in RECORD_NAMES:
            raise StreamError("%s: unknown record type 0x%02x at offset %d" % (path, kind, position))
        if kind in DATE_RECORDS and length != 28:
            raise StreamError("%s: %s at offset %d has length %d, not 28"
                              % (path, RECORD_NAMES[kind], position, length))
        offsets.append(position)
        types.append(kind)
        position += length
        if kind == 0x04:
            ended = True
            break
    if not offsets or types[0] != 0x00:
        raise StreamError("%s: does not start with a HEADER record" % path)
    if not ended:
        raise StreamError("%s: no ENDLIB record" % path)
    # Writers may pad the last block with zeros after ENDLIB
    tail = data[position:]
    if tail.strip(b"\0"):
        raise StreamError("%s: %d bytes after ENDLIB that are not zero padding" % (path, len(tail)))
    return offsets, types, position


def summary(data, offsets, types):
    counts = collections.Counter(RECORD_NAMES[kind] for kind in types)
    names = []
    for index, kind in enumerate(types):
        if kind == 0x06:
            start = offsets[index]
            length = struct.unpack_from(">H", data, start)[0]
            names.append(bytes(data[start + 4:start + length]).rstrip(b"\0").decode("ascii", "replace"))
    return counts, names


def dates(data, offset):
    return struct.unpack_from(">12H", data, offset + 4)


def format_date(values):
    return "%04d-%02d-%02d %02d:%02d:%02d" % tuple(values[:6])


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record, dates set equal")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--list", type=int, default=20, help="differing bytes to list (default 20)")
    args = parser.parse_args()

    streams = []
    for path in (args.first, args.second):
        try:
            with open(path, "rb") as stream:
                data = bytearray(stream.read())
        except OSError as error:
            log("cannot read %s: %s" % (path, error))
            log("FAIL: unreadable input")
            return 2
        try:
            offsets, types, end = walk(data, path)
        except StreamError as error:
            log("not a complete GDS stream: %s" % error)
            log("FAIL: unreadable input")
            return 2
        counts, names = summary(data, offsets, types)
        log("%s: %d bytes, SHA-256 %s" % (path, len(data), hashlib.sha256(data).hexdigest()))
        log("  %d records, %d structures, ENDLIB ends at byte %d, %d bytes of padding"
            % (len(offsets), counts["BGNSTR"], end, len(data) - end))
        log("  elements: %s" % ", ".join("%s %d" % (RECORD_NAMES[kind], counts[RECORD_NAMES[kind]])
                                         for kind in ELEMENTS if counts[RECORD_NAMES[kind]]))
        log("  properties: PROPATTR %d, PROPVALUE %d" % (counts["PROPATTR"], counts["PROPVALUE"]))
        streams.append((path, data, offsets, types, counts, names))

    (first_path, first, first_offsets, first_types, first_counts, first_names), \
        (second_path, second, second_offsets, second_types, second_counts, second_names) = streams
    failed = False

    # Raw difference before the dates are set equal
    raw = count_differences(first, second)
    log("raw compare: %s" % ("sizes differ (%d and %d bytes)" % (len(first), len(second))
                             if raw is None else "%d bytes differ" % raw))

    # The record lists must line up: same types at the same offsets
    if first_offsets != second_offsets or first_types != second_types:
        failed = True
        index = next((i for i in range(min(len(first_types), len(second_types)))
                      if first_offsets[i] != second_offsets[i] or first_types[i] != second_types[i]),
                     min(len(first_types), len(second_types)))
        log("record lists differ: %d and %d records; first difference at record %d"
            % (len(first_types), len(second_types), index))
        for label, offsets, types in (("first", first_offsets, first_types),
                                      ("second", second_offsets, second_types)):
            if index < len(types):
                log("  %s: %s at offset %d" % (label, RECORD_NAMES[types[index]], offsets[index]))
            else:
                log("  %s: no record %d" % (label, index))
    if first_names != second_names:
        failed = True
        only_first = sorted(set(first_names) - set(second_names))
        only_second = sorted(set(second_names) - set(first_names))
        log("structure names differ: %d only in the first (%s), %d only in the second (%s)"
            % (len(only_first), ", ".join(only_first[:5]), len(only_second), ", ".join(only_second[:5])))
    if failed:
        log("FAIL: the files differ in their records")
        return 1

    # Date records: list the distinct dates and set the second's equal to the first's
    date_bytes = collections.Counter()
    first_dates = collections.Counter()
    second_dates = collections.Counter()
    date_records = collections.Counter()
    date_listed = []
    for offset, kind in zip(first_offsets, first_types):
        if kind not in DATE_RECORDS:
            continue
        a, b = dates(first, offset), dates(second, offset)
        first_dates[format_date(a)] += 1
        second_dates[format_date(b)] += 1
        for field in range(12):
            for byte in range(2):
                position = offset + 4 + 2 * field + byte
                if first[position] != second[position]:
                    date_bytes[(RECORD_NAMES[kind], DATE_FIELDS[field])] += 1
                    if len(date_listed) < args.list:
                        date_listed.append("byte %d (from 0): %s at offset %d, %s, %s byte: %02x against %02x"
                                           % (position, RECORD_NAMES[kind], offset, DATE_FIELDS[field],
                                              ("high", "low")[byte], first[position], second[position]))
        if a != b:
            date_records[RECORD_NAMES[kind]] += 1
        second[offset + 4:offset + 28] = first[offset + 4:offset + 28]
    log("modification dates, first:  %s" % ", ".join("%s (%d records)" % item for item in sorted(first_dates.items())))
    log("modification dates, second: %s" % ", ".join("%s (%d records)" % item for item in sorted(second_dates.items())))
    log("date records that differ: %s" % (", ".join("%s %d" % item for item in sorted(date_records.items())) or "none"))
    date_offsets = [offset for offset, kind in zip(first_offsets, first_types) if kind in DATE_RECORDS]
    if date_offsets:
        log("date records at byte offsets (from 0) %s%s; each holds its 12 fields at offset + 4 to + 27"
            % (", ".join(str(offset) for offset in date_offsets[:4]),
               ", ... %d" % date_offsets[-1] if len(date_offsets) > 4 else ""))
    for (record, field), count in sorted(date_bytes.items()):
        log("  differing date bytes: %s %s: %d" % (record, field, count))
    for line in date_listed:
        log("  %s" % line)
    log("differing bytes in date records: %d" % sum(date_bytes.values()))

    # Every other byte, with the dates set equal
    positions = differing_positions(first, second)
    if positions:
        by_type = collections.Counter()
        records = set()
        import bisect
        listed = 0
        for position in positions:
            index = bisect.bisect_right(first_offsets, position) - 1
            kind = RECORD_NAMES[first_types[index]]
            by_type[kind] += 1
            records.add(index)
            if listed < args.list:
                log("  byte %d (record %s at offset %d): %02x against %02x"
                    % (position, kind, first_offsets[index], first[position], second[position]))
                listed += 1
        log("with the dates set equal, %d bytes in %d records differ: %s"
            % (len(positions), len(records), ", ".join("%s %d" % item for item in sorted(by_type.items()))))
        log("FAIL: the files differ outside their date records")
        return 1
    log("with the dates set equal, 0 bytes differ (SHA-256 of the second with the first's dates: %s)"
        % hashlib.sha256(second).hexdigest())
    log("PASS: the files are equal but for their date records")
    return 0


def count_differences(first, second):
    if len(first) != len(second):
        return None
    return len(differing_positions(first, second))


def differing_positions(first, second, block=1 << 20):
    """Offsets of the bytes that differ, compared in blocks of 1 MiB."""
    positions = []
    size = min(len(first), len(second))
    view_a, view_b = memoryview(first), memoryview(second)
    for start in range(0, size, block):
        stop = min(start + block, size)
        if view_a[start:stop] == view_b[start:stop]:
            continue
        for position in range(start, stop):
            if first[position] != second[position]:
                positions.append(position)
    positions.extend(range(size, max(len(first), len(second))))
    return positions


if __name__ == "__main__":
    sys.exit(main())
