#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def add_note(source, target, note):
    try:
        data = open(source, "rb").read()
    except OSError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    if data[:8] != SIGNATURE or data[12:16] != b"IHDR":
        print(f"FAIL: {source} is not a PNG")
        sys.exit(1)
    body = b"Comment\x00" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    # the text chunk goes right after the header chunk
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(target, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="copy a PNG with a comment text chunk")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("note")
    args = parser.parse_args()
    add_note(args.source, args.target, args.note)
