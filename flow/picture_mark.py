#!/usr/bin/env python3
"""Marks the cells of a DEF whose names match the given patterns on a picture of its die area."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib
from pathlib import Path

MARK = (230, 0, 160, 255)


def read_png(path):
    data = path.read_bytes()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"picture_mark: {path} is not a PNG")
    position = 8
    idat = b""
    width = height = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if depth != 8 or colour != 6 or interlace != 0:
                sys.exit(f"picture_mark: {path} is not 8-bit RGBA without interlace")
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    raw = zlib.decompress(idat)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - 4] if index >= 4 else 0
            up = previous[index]
            corner = previous[index - 4] if index >= 4 else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + predictor) & 0xFF
            elif kind != 0:
                sys.exit(f"picture_mark: unknown PNG filter {kind}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("picture", type=Path, help="drawn over exactly the die area")
    parser.add_argument("output", type=Path)
    parser.add_argument("patterns", nargs="+", help="cell names, with * as wildcard")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text,
                                             re.M).groups()]
    places = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        plain = name.replace("\\", "")
        if any(fnmatch.fnmatchcase(plain, pattern) for pattern in arguments.patterns):
            places.append((int(x), int(y)))
    if not places:
        sys.exit("picture_mark: no cell matches the patterns")

    width, height, rows = read_png(arguments.picture)
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    for x, y in places:
        column = int((x - die[0]) * scale_x)
        row = height - 1 - int((y - die[1]) * scale_y)
        for dy in range(-1, 2):
            for dx in range(-1, 2):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    offset = (column + dx) * 4
                    rows[row + dy][offset:offset + 4] = bytes(MARK)
    write_png(arguments.output, width, height, rows)
    print(f"picture_mark: {len(places)} cells marked of {units} units a micron, written to {arguments.output}")


if __name__ == "__main__":
    main()
