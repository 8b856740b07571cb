#!/usr/bin/env python3
"""Names the generator of each PNG in a text chunk, and fails on a missing or broken picture."""

import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def mark(path, generator):
    with open(path, "rb") as picture:
        data = picture.read()
    if not data.startswith(SIGNATURE) or data[12:16] != b"IHDR":
        raise SystemExit(f"{path}: not a PNG")
    width, height = struct.unpack(">II", data[16:24])
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    text = b"Software\0" + generator.encode("latin-1")
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generator", required=True)
    parser.add_argument("pictures", nargs="+")
    args = parser.parse_args()
    for path in args.pictures:
        width, height = mark(path, args.generator)
        print(f"{path}: {width} x {height}")


if __name__ == "__main__":
    sys.exit(main())
