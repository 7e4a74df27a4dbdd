#!/usr/bin/env python3
"""IR drop map of each rail as a PNG picture."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
}

# Colour scale from no drop to the top of the scale
STOPS = [(0.0, (20, 30, 110)), (0.25, (0, 120, 220)), (0.5, (0, 190, 120)),
         (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
EMPTY = (40, 40, 40)
WHITE = (255, 255, 255)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


class Picture:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(background) * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def fill(self, x1, y1, x2, y2, rgb):
        for y in range(max(y1, 0), min(y2, self.height)):
            for x in range(max(x1, 0), min(x2, self.width)):
                self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def frame(self, x1, y1, x2, y2, rgb):
        for x in range(x1, x2 + 1):
            self.put(x, y1, rgb)
            self.put(x, y2, rgb)
        for y in range(y1, y2 + 1):
            self.put(x1, y, rgb)
            self.put(x2, y, rgb)

    def text(self, x, y, words, rgb, size=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * size, y + row * size,
                                  x + (column + 1) * size, y + (row + 1) * size, rgb)
            x += 6 * size

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def read_csv(path):
    if not path.is_file():
        sys.exit(f"flat ir map: FAIL, cannot read {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--supply", required=True, type=float)
    parser.add_argument("--scale-mv", type=float, default=0.0,
                        help="top of the colour scale in mV, else each rail's worst tile")
    parser.add_argument("--pixels", type=int, default=3, help="pixels per tile")
    arguments = parser.parse_args()

    outline = read_csv(arguments.out / "outline.csv")
    dies = [row for row in outline if row["kind"] == "die"]
    if len(dies) != 1:
        sys.exit("flat ir map: FAIL, outline.csv has no die")
    die = dies[0]
    die_x, die_y = float(die["x1_um"]), float(die["y1_um"])
    die_width = float(die["x2_um"]) - die_x
    die_height = float(die["y2_um"]) - die_y

    for rail in ("VDD", "VSS"):
        tiles = read_csv(arguments.out / f"{rail}.tiles.csv")
        if not tiles:
            sys.exit(f"flat ir map: FAIL, {rail}.tiles.csv is empty")
        size = float(tiles[0]["size_um"])
        pixels = arguments.pixels
        columns = int(die_width / size) + 1
        rows = int(die_height / size) + 1
        legend = 190
        picture = Picture(columns * pixels + legend, max(rows * pixels, 330), (0, 0, 0))
        picture.fill(0, 0, columns * pixels, rows * pixels, EMPTY)

        worst = max(tiles, key=lambda tile: float(tile["drop_mv"]))
        top = arguments.scale_mv or float(worst["drop_mv"])
        if top <= 0:
            sys.exit(f"flat ir map: FAIL, no drop on {rail}")

        def place(x_um, y_um):
            column = int((x_um - die_x) / size)
            row = rows - 1 - int((y_um - die_y) / size)
            return column * pixels, row * pixels

        for tile in tiles:
            x, y = place(float(tile["x_um"]), float(tile["y_um"]))
            picture.fill(x, y, x + pixels, y + pixels, colour(float(tile["drop_mv"]) / top))

        # Outline the partitions and macros, and mark the taps of this rail
        for row in outline:
            x1, y2 = place(float(row["x1_um"]), float(row["y1_um"]))
            x2, y1 = place(float(row["x2_um"]), float(row["y2_um"]))
            if row["kind"] in ("die", "partition"):
                picture.frame(x1, y1, x2 + pixels - 1, y2 + pixels - 1, WHITE)
            elif row["kind"] == "macro":
                picture.frame(x1, y1, x2 + pixels - 1, y2 + pixels - 1, (150, 150, 150))
            elif row["kind"] == "tap" and row["name"] == rail:
                picture.fill(x1 - 2, y1 - 2, x2 + pixels + 2, y2 + pixels + 2, (255, 0, 255))

        # Mark the worst tile
        x, y = place(float(worst["x_um"]), float(worst["y_um"]))
        for offset in range(-8, 9):
            picture.put(x + offset, y, WHITE)
            picture.put(x, y + offset, WHITE)

        # Draw the legend
        left = columns * pixels + 20
        picture.text(left, 10, rail + " DROP", WHITE)
        bar_top, bar_bottom = 50, 260
        for y in range(bar_top, bar_bottom):
            picture.fill(left, y, left + 30, y + 1, colour((bar_bottom - y) / (bar_bottom - bar_top)))
        for fraction in (0.0, 0.5, 1.0):
            value = fraction * top
            y = round(bar_bottom - fraction * (bar_bottom - bar_top)) - 7
            picture.text(left + 36, y, f"{value:.2f} mV", WHITE)
            picture.text(left + 36, y + 16, f"{100 * value / 1000 / arguments.supply:.3f}%", WHITE)
        picture.text(left, 300, f"MAX {float(worst['drop_mv']):.2f} mV", WHITE)

        path = arguments.out / f"{rail}.png"
        picture.save(path)
        print(f"flat ir: {rail} map {path}, scale 0 to {top:.2f} mV, worst tile {float(worst['drop_mv']):.2f} mV"
              f" at ({float(worst['x_um']):.0f}, {float(worst['y_um']):.0f}) um")


if __name__ == "__main__":
    main()
