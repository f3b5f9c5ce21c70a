#!/usr/bin/env python3
"""Draw a small PNG of the placement from a routed nextpnr JSON, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    ("u_core.g_lane[0]", (31, 119, 180)),
    ("u_core.g_lane[1]", (23, 190, 207)),
    ("u_core", (148, 103, 189)),
    ("u_trace", (140, 86, 75)),
    ("u_bridge", (255, 127, 14)),
    ("u_link", (44, 160, 44)),
    ("u_gearbox", (44, 160, 44)),
    ("u_host", (214, 39, 40)),
    ("u_eth", (227, 119, 194)),
    ("u_rgmii", (227, 119, 194)),
    ("u_sd", (188, 189, 34)),
]
OTHER = (127, 127, 127)
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    args = parser.parse_args()

    try:
        with open(args.routed_json) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"placement_png: cannot read {args.routed_json}: {error}")

    tiles = {}
    placed = 0
    for module in design.get("modules", {}).values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                continue
            placed += 1
            tiles.setdefault((int(match.group(1)), int(match.group(2))), {}).setdefault(
                unit_colour(name), 0)
            tiles[(int(match.group(1)), int(match.group(2)))][unit_colour(name)] += 1
    if not placed:
        sys.exit("placement_png: no placed cell in the netlist")

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = [BACKGROUND] * (width * height)
    for y in range(height):
        for x in range(width):
            if x % scale == 0 or y % scale == 0:
                pixels[y * width + x] = GRID

    # Each tile takes the colour of the unit with most cells in it.
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(1, scale):
            for dx in range(1, scale):
                pixels[(y * scale + dy) * width + x * scale + dx] = colour

    write_png(args.png, width, height, pixels)
    print(f"placement_png: {placed} cells in {len(tiles)} tiles, {width} x {height} pixels")


if __name__ == "__main__":
    main()
