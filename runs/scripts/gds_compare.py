#!/usr/bin/env python3
"""compare two gds files record by record, with the date fields of BGNLIB and
BGNSTR masked, since the writer stamps the time of the run there.

usage: gds_compare.py A.gds B.gds
exits 0 when every record but those dates is equal, 1 when a record differs,
2 when a file cannot be read as a stream of gds records ending in ENDLIB."""
import sys

BGNLIB = b"\x01\x02"
BGNSTR = b"\x05\x02"
ENDLIB = b"\x04\x00"


def records(path):
    data = open(path, "rb").read()
    out = []
    i = 0
    while i < len(data):
        n = int.from_bytes(data[i:i + 2], "big")
        if n < 4 or i + n > len(data):
            raise ValueError(f"{path}: bad record length {n} at byte {i}")
        body = data[i:i + n]
        kind = body[2:4]
        if kind in (BGNLIB, BGNSTR):
            body = body[:4] + b"\0" * (n - 4)
        out.append(body)
        i += n
        if kind == ENDLIB:
            break
    if not out or out[-1][2:4] != ENDLIB:
        raise ValueError(f"{path}: no ENDLIB record")
    return out


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        a = records(sys.argv[1])
        b = records(sys.argv[2])
    except (OSError, ValueError) as err:
        print(f"gds_compare: FAIL: {err}")
        return 2
    differ = [k for k, (x, y) in enumerate(zip(a, b)) if x != y]
    extra = abs(len(a) - len(b))
    if differ or extra:
        first = differ[0] if differ else min(len(a), len(b))
        print(f"gds_compare: FAIL: {len(a)} and {len(b)} records, {len(differ)} differ "
              f"beyond the date fields, first at record {first}")
        return 1
    print(f"gds_compare: PASS: {len(a)} records, equal but for the date fields of BGNLIB and BGNSTR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
