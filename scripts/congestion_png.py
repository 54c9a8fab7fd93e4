# Congestion map pictures

# Usage: congestion_png.py TILES OUT.png [OUT_HV.png]
# TILES is the tile table that congestion_map.tcl writes.
import struct
import sys
import zlib

import numpy

# 5x7 glyphs, one bit row per entry, most significant of 5 bits on the left
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14),
    "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (30, 1, 1, 14, 1, 1, 30),
    "4": (2, 6, 10, 18, 31, 2, 2),
    "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14),
    "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12),
    "%": (24, 25, 2, 4, 8, 19, 3),
    "-": (0, 0, 0, 31, 0, 0, 0),
    "M": (17, 27, 21, 21, 17, 17, 17),
    " ": (0, 0, 0, 0, 0, 0, 0),
}

# Colour ramp over usage/capacity
RAMP_POINTS = numpy.array([0.0, 0.5, 0.8, 1.0, 1.2])
RAMP_COLOURS = numpy.array([
    (40, 56, 130),
    (50, 165, 95),
    (245, 215, 50),
    (225, 45, 35),
    (120, 0, 110),
])
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
MACRO_LINE = (255, 255, 255)
TEXT_SCALE = 2
MARGIN = 16


def colour(ratio):
    channels = [numpy.interp(ratio, RAMP_POINTS, RAMP_COLOURS[:, c]) for c in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def draw_text(image, left, top, text):
    for glyph_index, character in enumerate(text):
        rows = GLYPHS[character]
        x0 = left + glyph_index * 6 * TEXT_SCALE
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (16 >> column):
                    y = top + row * TEXT_SCALE
                    x = x0 + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = INK


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def read_tiles(path):
    tiles = {"macros": [], "maps": {}, "names": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("xgrid", "ygrid"):
                tiles[kind] = numpy.array([float(value) for value in fields[1:]])
            elif kind == "macro":
                tiles["macros"].append([float(value) for value in fields[1:5]])
            elif kind == "layers":
                tiles["names"][fields[1]] = " ".join(fields[2:])
            elif kind == "row":
                rows = tiles["maps"].setdefault(fields[1], {})
                rows[int(fields[2])] = [float(value) for value in fields[3:]]
            else:
                raise ValueError(f"congestion_png: unknown line in {path}: {line.strip()}")
    for name, rows in tiles["maps"].items():
        tiles["maps"][name] = numpy.array([rows[index] for index in range(len(rows))])
    return tiles


def render_map(tiles, ratios, scale):
    # Rows run from the bottom of the die, pictures from the top
    pixels = colour(numpy.flipud(ratios))
    pixels = numpy.repeat(numpy.repeat(pixels, scale, axis=0), scale, axis=1)
    height, width, _ = pixels.shape

    # Map die coordinates onto the tile grid, whose last column and row can be wider
    x_edges = tiles["xgrid"]
    y_edges = tiles["ygrid"]
    x_pixels = numpy.arange(len(x_edges)) * scale
    y_pixels = numpy.arange(len(y_edges)) * scale

    for x0, y0, x1, y1 in tiles["macros"]:
        left = int(numpy.interp(x0, x_edges, x_pixels))
        right = min(int(numpy.interp(x1, x_edges, x_pixels)), width - 1)
        top = height - 1 - min(int(numpy.interp(y1, y_edges, y_pixels)), height - 1)
        bottom = height - 1 - int(numpy.interp(y0, y_edges, y_pixels))
        pixels[top:bottom + 1, left:left + 2] = MACRO_LINE
        pixels[top:bottom + 1, right - 1:right + 1] = MACRO_LINE
        pixels[top:top + 2, left:right + 1] = MACRO_LINE
        pixels[bottom - 1:bottom + 1, left:right + 1] = MACRO_LINE
    return pixels


def compose(tiles, names, out):
    columns = tiles["maps"][names[0]].shape[1]
    scale = max(1, 900 // (columns * len(names)))
    panels = [render_map(tiles, tiles["maps"][name], scale) for name in names]
    panel_height, panel_width, _ = panels[0].shape

    title_height = 7 * TEXT_SCALE + 8
    legend_height = 16 + 7 * TEXT_SCALE + 8
    width = MARGIN + len(panels) * (panel_width + MARGIN)
    height = MARGIN + title_height + panel_height + MARGIN + legend_height + MARGIN
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    # Place the panels under their titles
    for index, panel in enumerate(panels):
        left = MARGIN + index * (panel_width + MARGIN)
        draw_text(image, left, MARGIN, tiles["names"][names[index]])
        top = MARGIN + title_height
        image[top:top + panel_height, left:left + panel_width] = panel

    # Draw the colour scale from 0 to 120%
    bar_top = MARGIN + title_height + panel_height + MARGIN
    bar_width = min(600, width - 2 * MARGIN - text_width("120%"))
    ramp = numpy.linspace(0.0, 1.2, bar_width)
    image[bar_top:bar_top + 12, MARGIN:MARGIN + bar_width] = colour(ramp)[numpy.newaxis, :, :]
    for percent in (0, 50, 80, 100, 120):
        x = MARGIN + int(round((bar_width - 1) * percent / 120.0))
        image[bar_top + 12:bar_top + 16, x] = INK
        label = f"{percent}%"
        left = min(max(MARGIN, x - text_width(label) // 2), width - MARGIN - text_width(label))
        draw_text(image, left, bar_top + 18, label)

    write_png(out, image)
    print(f"congestion_png: wrote {out} ({width} x {height})")


tiles = read_tiles(sys.argv[1])
compose(tiles, ["all"], sys.argv[2])
if len(sys.argv) > 3:
    compose(tiles, ["horizontal", "vertical"], sys.argv[3])
