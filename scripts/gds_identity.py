#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the dates of its BGNLIB and BGNSTR records set to zero."""

import argparse
import hashlib
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATED_RECORDS = (BGNLIB, BGNSTR)
DATE_SIZE = 24

# A refill reads one chunk, so a chunk must be longer than the longest record (65535 bytes).
CHUNK_SIZE = 1 << 22


class StreamError(Exception):
    pass


def identity(path):
    digest = hashlib.sha256()
    zeros = bytes(DATE_SIZE)
    with open(path, "rb") as stream:
        buffer = stream.read(CHUNK_SIZE)
        if not buffer:
            raise StreamError("the file is empty")
        base = 0
        start = 0
        index = 0
        count = 0

        while True:
            # refill
            if index + 4 > len(buffer) or index + (buffer[index] << 8 | buffer[index + 1]) > len(buffer):
                digest.update(buffer[start:index])
                buffer = buffer[index:] + stream.read(CHUNK_SIZE)
                base += index
                start = index = 0
                if not buffer:
                    raise StreamError(f"the file ends after {count} records without ENDLIB")
                if len(buffer) < 4:
                    raise StreamError(f"the record at byte {base} runs past the end of the file")

            length = buffer[index] << 8 | buffer[index + 1]
            record_type = buffer[index + 2]
            if length < 4 or length % 2:
                raise StreamError(f"the record at byte {base + index} has length {length}; "
                                  "a record length is even and at least 4")
            if index + length > len(buffer):
                raise StreamError(f"the record at byte {base + index} (length {length}) runs past the end of the file")
            if count == 0 and record_type != HEADER:
                raise StreamError(f"the file starts with record type 0x{record_type:02x}, not HEADER")

            if record_type in DATED_RECORDS:
                if length - 4 < DATE_SIZE:
                    raise StreamError(f"the record at byte {base + index} (type 0x{record_type:02x}) "
                                      f"holds {length - 4} bytes, too few for its two dates")
                digest.update(buffer[start:index + 4])
                digest.update(zeros)
                start = index + 4 + DATE_SIZE

            index += length
            count += 1
            if record_type == ENDLIB:
                break

        digest.update(buffer[start:index])
        if index < len(buffer) or stream.read(1):
            raise StreamError(f"data follows ENDLIB at byte {base + index}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()

    status = 0
    for path in args.gds:
        try:
            print(f"{identity(path)}  {path}")
        except OSError as error:
            print(f"gds_identity: cannot read {path} ({error.strerror or error})", file=sys.stderr)
            status = 1
        except StreamError as error:
            print(f"gds_identity: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
