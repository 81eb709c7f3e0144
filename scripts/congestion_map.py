#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global-route overflow over the die
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_SIZE = (683.1, 416.54)
WIDTH = 1000


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_die_and_macros(def_path):
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for x, y, orient in re.findall(rf"{SRAM}\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        width, height = SRAM_SIZE
        macros.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
    return die, macros


def main():
    parser = argparse.ArgumentParser(description="Draws the overflow of a global-route congestion report.")
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_die_and_macros(args.def_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    heat = [0.0] * (WIDTH * height)
    pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    boxes = 0
    for match in pattern.finditer(open(args.report).read()):
        overflow = float(match.group(1))
        x1, y1, x2, y2 = (float(v) for v in match.groups()[1:])
        for py in range(int((die[3] - y2) * scale), int((die[3] - y1) * scale) + 1):
            for px in range(int((x1 - die[0]) * scale), int((x2 - die[0]) * scale) + 1):
                if 0 <= px < WIDTH and 0 <= py < height:
                    heat[py * WIDTH + px] += overflow
        boxes += 1
    if boxes == 0:
        print(f"no congestion boxes in {args.report}")

    peak = max(heat) or 1.0
    pixels = bytearray(WIDTH * height * 3)
    for index, value in enumerate(heat):
        level = min(1.0, value / peak)
        pixels[3 * index:3 * index + 3] = bytes((255, int(255 * (1 - level)), int(255 * (1 - level)))) \
            if value else b"\xff\xff\xff"

    # SRAM outlines in blue
    for x1, y1, x2, y2 in macros:
        left, right = int((x1 - die[0]) * scale), int((x2 - die[0]) * scale)
        top, bottom = int((die[3] - y2) * scale), int((die[3] - y1) * scale)
        for px in range(left, min(right + 1, WIDTH)):
            for py in (top, min(bottom, height - 1)):
                pixels[3 * (py * WIDTH + px):3 * (py * WIDTH + px) + 3] = b"\x20\x40\xc0"
        for py in range(top, min(bottom + 1, height)):
            for px in (left, min(right, WIDTH - 1)):
                pixels[3 * (py * WIDTH + px):3 * (py * WIDTH + px) + 3] = b"\x20\x40\xc0"

    write_png(args.out, pixels, WIDTH, height)
    print(f"{boxes} crowded gcell edges drawn to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
