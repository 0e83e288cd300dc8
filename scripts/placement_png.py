#!/usr/bin/env python3
"""Draw a small PNG of a nextpnr placement with each unit in its own colour.

  placement_png.py PLACED.json OUT.png [--scale N]

PLACED.json is nextpnr's --write output after placement or routing. Each
tile takes the colour of the unit owning most of its cells, keyed on the
cells' hierarchical names. A cell with no placement or an unreadable bel
name stops the script.
"""
import argparse
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from units import OTHER, unit_of  # noqa: E402

PORT_HUES = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48),
             (145, 30, 180), (70, 200, 200), (240, 50, 230), (128, 128, 0)]
COLOURS = {
    "engine": (20, 20, 20),
    "pool and lists": (128, 80, 40),
    "link 0": (255, 215, 0),
    "link 1": (170, 110, 0),
    "builders": (120, 120, 200),
    "management": (0, 100, 60),
    OTHER: (170, 170, 170),
}
for port, hue in enumerate(PORT_HUES):
    COLOURS[f"parser {port}"] = hue
    COLOURS[f"MAC {port}"] = tuple(255 - (255 - value) * 2 // 5 for value in hue)
BACKGROUND = (255, 255, 255)
DIE_EDGE = (220, 220, 220)

# LFE5U-85F tile grid
DIE_COLUMNS = 127
DIE_ROWS = 96

BEL = re.compile(r"^X(\d+)/Y(\d+)/[\w.]+$")

# 5 x 7 glyphs of the legend, one row of five pixels per character of the string
GLYPHS = {
    "A": "01110100011000111111100011000110001", "B": "11110100011000111110100011000111110",
    "C": "01110100011000010000100001000101110", "D": "11110100011000110001100011000111110",
    "E": "11111100001000011110100001000011111", "G": "01110100011000010111100011000101111",
    "H": "10001100011000111111100011000110001", "I": "01110001000010000100001000010001110",
    "K": "10001100101010011000101001001010001", "L": "10000100001000010000100001000011111",
    "M": "10001110111010110101100011000110001", "N": "10001110011010110011100011000110001",
    "O": "01110100011000110001100011000101110", "P": "11110100011000111110100001000010000",
    "R": "11110100011000111110101001001010001", "S": "01111100001000001110000010000111110",
    "T": "11111001000010000100001000010000100", "U": "10001100011000110001100011000101110",
    "0": "01110100111010110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    " ": "0" * 35,
}


def read_cells(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"{path}: cannot read ({error})")
    modules = design.get("modules", {})
    tops = [module for module in modules.values()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise SystemExit(f"{path}: expected one top module, found {len(tops)}")
    placed = []
    for name, cell in tops[0].get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            raise SystemExit(f"{path}: cell {name} has no NEXTPNR_BEL, so the design is not placed")
        match = BEL.match(bel)
        if not match:
            raise SystemExit(f"{path}: cell {name}: unparsed bel '{bel}'")
        x, y = int(match.group(1)), int(match.group(2))
        if x >= DIE_COLUMNS or y >= DIE_ROWS:
            raise SystemExit(f"{path}: cell {name} at {bel} is outside the LFE5U-85F grid")
        placed.append((x, y, unit_of(name)))
    if not placed:
        raise SystemExit(f"{path}: no cells")
    return placed


def text_width(text):
    return 6 * len(text)


def draw_text(pixels, left, top, text, colour):
    for index, character in enumerate(text.upper()):
        glyph = GLYPHS.get(character)
        if glyph is None:
            raise SystemExit(f"no glyph for '{character}' in the legend")
        for bit, value in enumerate(glyph):
            if value == "1":
                pixels[top + bit // 5][left + 6 * index + bit % 5] = colour


def write_png(path, pixels, palette):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels a tile")
    args = parser.parse_args(argv)

    placed = read_cells(args.placed)

    # majority unit of each tile
    votes = {}
    totals = {}
    for x, y, unit in placed:
        tile = votes.setdefault((x, y), {})
        tile[unit] = tile.get(unit, 0) + 1
        totals[unit] = totals.get(unit, 0) + 1
    columns = DIE_COLUMNS
    rows = DIE_ROWS

    palette = [BACKGROUND, DIE_EDGE, (0, 0, 0)] + list(COLOURS.values())
    index = {colour: number for number, colour in enumerate(palette)}
    scale = args.scale
    legend_left = columns * scale + 12
    legend_width = 16 + max(text_width(f"{name} {count}") for name, count in totals.items())
    width = legend_left + legend_width
    height = max(rows * scale, 12 * len(COLOURS) + 8)
    pixels = [[index[BACKGROUND]] * width for _ in range(height)]

    # die outline, then one square a tile
    for x in range(columns * scale):
        pixels[0][x] = pixels[rows * scale - 1][x] = index[DIE_EDGE]
    for y in range(rows * scale):
        pixels[y][0] = pixels[y][columns * scale - 1] = index[DIE_EDGE]
    for (x, y), tile in votes.items():
        unit = max(tile.items(), key=lambda item: (item[1], item[0]))[0]
        colour = index[COLOURS[unit]]
        for row in range(y * scale, (y + 1) * scale):
            for column in range(x * scale, (x + 1) * scale):
                pixels[row][column] = colour

    # legend with cell counts
    top = 4
    for name, colour in COLOURS.items():
        if name not in totals:
            continue
        for row in range(top, top + 7):
            for column in range(legend_left, legend_left + 9):
                pixels[row][column] = index[colour]
        draw_text(pixels, legend_left + 13, top, f"{name} {totals[name]}", index[(0, 0, 0)])
        top += 12

    write_png(args.png, pixels, palette)
    print(f"{args.png}: {width} x {height}, {len(placed)} cells, {totals.get(OTHER, 0)} outside every unit")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
