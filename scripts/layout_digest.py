# ============================================================================
# layout_digest.py - digests of a layout's files, GDS dates left out
# ============================================================================
import argparse
import hashlib
import struct
import sys

# GDSII records whose data are dates: BGNLIB and BGNSTR
DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x04:
            break
    if records < 2 or kind != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="layout files; a .gds is read without its dates")
    arguments = parser.parse_args()
    failed = False
    for path in arguments.files:
        try:
            value = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        except (OSError, ValueError) as error:
            print(f"layout_digest: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{value}  {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
