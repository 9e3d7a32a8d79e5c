#!/usr/bin/env python3
"""Copy a GDS stream with the dates of its library and structures cleared.

The stream writer stamps the library and every structure with the time of
writing, so two builds of one layout differed in those bytes alone. The copy
keeps every other byte, so a rebuild gives the same file.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_stream  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True, help="GDS stream as written")
    parser.add_argument("--out", required=True, help="copy to write")
    arguments = parser.parse_args()

    with open(arguments.source, "rb") as handle:
        data = handle.read()
    try:
        pieces = [gds_stream.undated(record) for _, record in gds_stream.records(data, arguments.source)]
    except ValueError as error:
        print(f"clear-gds-dates: FAILED: {error}", file=sys.stderr)
        return 1
    cleared = sum(1 for piece, (_, record) in zip(pieces, gds_stream.records(data, arguments.source))
                  if piece != record)
    result = b"".join(pieces)
    if len(result) != len(data):
        print(f"clear-gds-dates: FAILED: the copy has {len(result)} bytes, the stream {len(data)}", file=sys.stderr)
        return 1
    partial = arguments.out + ".partial"
    with open(partial, "wb") as handle:
        handle.write(result)
    os.replace(partial, arguments.out)
    print(f"clear-gds-dates: {arguments.out}: {cleared} dated records cleared, {len(result):,} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
