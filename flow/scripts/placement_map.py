#!/usr/bin/env python3
"""Draw a placed database as a PNG, one colour for each top-level instance."""
import argparse
import os
import re
import struct
import subprocess
import tempfile
import zlib

import numpy

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts "inst [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  puts "port [$port getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
"""


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=10.0, help="pixels per um")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=REGEX, instances to colour together (default: top-level instance)")
    args = parser.parse_args()

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP % os.path.abspath(args.odb))
    try:
        dump = subprocess.run(["openroad", "-no_init", "-exit", script.name],
                              capture_output=True, text=True, check=True).stdout
    finally:
        os.unlink(script.name)

    groups = [(name, re.compile(pattern)) for name, pattern in (g.split("=", 1) for g in args.group)]
    width = height = 0.0
    cells = []
    ports = []
    for line in dump.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            width, height = float(fields[1]), float(fields[2])
        elif fields[0] == "inst":
            cells.append((fields[1], fields[2], *map(float, fields[3:7])))
        elif fields[0] == "port":
            ports.append((fields[1], *map(float, fields[2:6])))

    scale = args.scale
    pixels = numpy.full((int(height * scale) + 1, int(width * scale) + 1, 3), 255, dtype=numpy.uint8)
    colours = {}
    counts = {}
    for name, master, x0, y0, x1, y1 in cells:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            key = "physical"
        else:
            key = None
            for group, pattern in groups:
                if pattern.search(name):
                    key = group
                    break
            if key is None:
                top = re.split(r"[/.]", name.replace("\\", ""))
                key = top[0] if len(top) > 1 else "top"
        if key not in colours:
            colours[key] = (200, 200, 200) if key == "physical" else PALETTE[len(colours) % len(PALETTE)]
        counts[key] = counts.get(key, 0) + 1
        rows = slice(int((height - y1) * scale), max(int((height - y0) * scale), int((height - y1) * scale) + 1))
        columns = slice(int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1))
        pixels[rows, columns] = colours[key]
    for name, x0, y0, x1, y1 in ports:
        rows = slice(max(int((height - y1) * scale) - 2, 0), int((height - y0) * scale) + 3)
        columns = slice(max(int(x0 * scale) - 1, 0), int(x1 * scale) + 2)
        pixels[rows, columns] = (0, 0, 0)
    write_png(args.png, pixels)

    for key in sorted(counts, key=lambda k: -counts[k]):
        print(f"{key:24s} {counts[key]:7d} cells  rgb{colours[key]}")


if __name__ == "__main__":
    main()
