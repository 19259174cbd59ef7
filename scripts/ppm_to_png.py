#!/usr/bin/env python3
# ============================================================================
# ppm_to_png.py : small palette PNG from a layout screenshot
# ============================================================================

import argparse
import struct
import sys
import zlib

import numpy


def read_ppm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise ValueError(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=position + 1)
    return pixels.reshape(height, width, 3)


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


def write_png(path, pixels, levels):
    # Colours are cut to a few levels per channel, so that the picture fits
    # one palette and compresses well.
    step = 256 // levels
    reduced = (pixels // step) * step + step // 2
    reduced[pixels.max(axis=2) == 0] = 0
    colours, indexes = numpy.unique(reduced.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        raise ValueError(f"{len(colours)} colours after reduction; use fewer levels")
    height, width = pixels.shape[:2]
    indexes = indexes.reshape(height, width).astype(numpy.uint8)
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), indexes])
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", colours.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--levels", type=int, default=4, help="levels per colour channel")
    arguments = parser.parse_args()
    write_png(arguments.png, read_ppm(arguments.ppm), arguments.levels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
