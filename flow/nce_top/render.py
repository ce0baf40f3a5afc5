#!/usr/bin/env python3
"""Draw the boxes that render.tcl dumped into a PNG, north up."""
import struct
import sys
import zlib

COLOURS = {
    "blockage": (235, 235, 200), "tap": (200, 200, 200), "macro": (90, 110, 160),
    "logic": (60, 160, 60), "buffer": (230, 140, 30), "register": (200, 40, 40), "pin": (0, 0, 0),
}
ORDER = ["blockage", "macro", "tap", "logic", "buffer", "register", "pin"]


def main(dump, png, width=1600):
    boxes = {kind: [] for kind in ORDER}
    die = None
    for line in open(dump):
        kind, *values = line.split()
        values = [int(value) for value in values]
        if kind == "die":
            die = values
        else:
            boxes[kind].append(values)
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
    for kind in ORDER:
        red, green, blue = COLOURS[kind]
        grow = 1 if kind == "pin" else 0
        for x1, y1, x2, y2 in boxes[kind]:
            left = max(0, int((x1 - die[0]) * scale) - grow)
            right = min(width - 1, max(left, int((x2 - die[0]) * scale) - (0 if kind != "macro" else 1)) + grow)
            bottom = max(0, int((y1 - die[1]) * scale) - grow)
            top = min(height - 1, max(bottom, int((y2 - die[1]) * scale) - (0 if kind != "macro" else 1)) + grow)
            for row in range(bottom, top + 1):
                line = pixels[height - 1 - row]
                for column in range(left, right + 1):
                    line[3 * column:3 * column + 3] = bytes((red, green, blue))
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xffffffff)

    with open(png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
