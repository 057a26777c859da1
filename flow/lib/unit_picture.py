#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_picture.py  PNG of the placed cells coloured by unit
# ----------------------------------------------------------------------------

import argparse
import re
import struct
import zlib

import klayout.db as db
import numpy

COLOURS = {
    "ingress":         "1f77b4",
    "scoreboard":      "aec7e8",
    "sequencer":       "17becf",
    "bank 0":          "8c564b",
    "bank 1":          "c49c94",
    "bank 2":          "7b4173",
    "bank 3":          "ce6dbd",
    "crossbar":        "ffbb78",
    "lane 0":          "d62728",
    "lane 1":          "ff7f0e",
    "lane 2":          "ff9896",
    "lane 3":          "9467bd",
    "accumulator":     "2ca02c",
    "coefficient":     "98df8a",
    "estimate_buffer": "bcbd22",
    "egress":          "393b79",
    "ahb_regs":        "e7ba52",
    "cdc":             "637939",
    "other":           "c7c7c7",
}
UNITS = list(COLOURS)
WHITE = numpy.array([255.0, 255.0, 255.0])
INK = numpy.array([40.0, 40.0, 40.0])
MACRO_FILL = numpy.array([236.0, 236.0, 236.0])


def rgb(code):
    return numpy.array([int(code[i:i + 2], 16) for i in (0, 2, 4)], dtype=float)


# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------

def read_units(path):
    cells, macros = [], []
    with open(path) as tsv:
        for line in tsv:
            if line.startswith("# die"):
                die = [float(value) for value in line.split()[2:6]]
                continue
            name, unit, kind, _, *box = line.rstrip("\n").split("\t")
            box = [float(value) for value in box]
            if kind == "macro":
                macros.append((name, unit, box))
            else:
                cells.append((UNITS.index(unit), box))
    return die, cells, macros


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def cell_cover(cells, die, scale, width, height):
    """Area of each unit in each pixel, as a share of the pixel."""
    cover = numpy.zeros((len(UNITS), height, width))
    units = numpy.array([unit for unit, _ in cells])
    boxes = numpy.array([box for _, box in cells])
    x0 = (boxes[:, 0] - die[0]) * scale
    x1 = (boxes[:, 2] - die[0]) * scale
    y0 = (die[3] - boxes[:, 3]) * scale
    y1 = (die[3] - boxes[:, 1]) * scale
    column, row = numpy.floor(x0).astype(int), numpy.floor(y0).astype(int)
    span_x = int(numpy.max(numpy.ceil(x1) - column))
    span_y = int(numpy.max(numpy.ceil(y1) - row))
    for dx in range(span_x):
        overlap_x = numpy.clip(numpy.minimum(x1, column + dx + 1) - numpy.maximum(x0, column + dx), 0, 1)
        for dy in range(span_y):
            overlap_y = numpy.clip(numpy.minimum(y1, row + dy + 1) - numpy.maximum(y0, row + dy), 0, 1)
            share = overlap_x * overlap_y
            inside = (share > 0) & (column + dx < width) & (row + dy < height)
            numpy.add.at(cover, (units[inside], row[inside] + dy, column[inside] + dx), share[inside])
    return cover


def box_filter(cover, size):
    """Mean over size by size pixels, so that single rows read as areas."""
    if size < 2:
        return cover
    for axis in (1, 2):
        padded = numpy.concatenate([numpy.take(cover, [0] * (size // 2), axis=axis), cover,
                                    numpy.take(cover, [-1] * (size - 1 - size // 2), axis=axis)], axis=axis)
        summed = numpy.cumsum(padded, axis=axis)
        summed = numpy.concatenate([numpy.zeros_like(numpy.take(summed, [0], axis=axis)), summed], axis=axis)
        length = cover.shape[axis]
        cover = (numpy.take(summed, range(size, size + length), axis=axis)
                 - numpy.take(summed, range(0, length), axis=axis)) / size
    return cover


def paint_cells(image, cover):
    palette = numpy.array([rgb(COLOURS[unit]) for unit in UNITS])
    total = cover.sum(axis=0)
    mixed = numpy.einsum("uhw,uc->hwc", cover, palette) / numpy.maximum(total, 1e-9)[..., None]

    # A pixel half filled with cells takes the full colour, so that the
    # gaps between cells in rows about two-thirds full do not pale it.
    alpha = numpy.clip(total / 0.5, 0, 1)[..., None]
    image[:] = image * (1 - alpha) + mixed * alpha


def fill_rect(image, x0, y0, x1, y1, colour):
    image[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour


def frame(image, x0, y0, x1, y1, colour, thickness=1):
    fill_rect(image, x0, y0, x1, y0 + thickness, colour)
    fill_rect(image, x0, y1 - thickness, x1, y1, colour)
    fill_rect(image, x0, y0, x0 + thickness, y1, colour)
    fill_rect(image, x1 - thickness, y0, x1, y1, colour)


def text_mask(text, pixels, upright=True):
    """Coverage of a text line whose glyph cell is pixels high."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    if not upright:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    step = round(generator.height() / pixels)
    columns = -(-box.width() // step) + 1
    rows = -(-box.height() // step) + 1
    area = region.rasterize(db.Point(box.left, box.bottom), db.Vector(step, step), columns, rows)
    return numpy.array(area, dtype=float)[::-1] / (step * step)


def stamp(image, mask, left, top, colour=INK):
    height, width = mask.shape
    target = image[top:top + height, left:left + width]
    mask = mask[:target.shape[0], :target.shape[1], None]
    target[:] = target * (1 - mask) + colour * mask


def paint_macros(image, macros, die, scale, pixels):
    for name, unit, box in macros:
        x0 = round((box[0] - die[0]) * scale)
        x1 = round((box[2] - die[0]) * scale)
        y0 = round((die[3] - box[3]) * scale)
        y1 = round((die[3] - box[1]) * scale)
        fill_rect(image, x0, y0, x1, y1, MACRO_FILL)
        frame(image, x0, y0, x1, y1, INK, max(1, round(pixels / 8)))

        role = re.search(r"\.bank\.(\w+?)(_high|_low)?\.", name).group(1)
        mask = text_mask(f"{unit} {role}", pixels, upright=False)
        stamp(image, mask, (x0 + x1 - mask.shape[1]) // 2, y0 + (y1 - y0 - mask.shape[0]) // 2)


def paint_legend(image, top, pixels, columns, pitch):
    line = round(pixels * 1.6)
    for index, unit in enumerate(UNITS):
        left = (index % columns) * pitch + pixels
        row_top = top + (index // columns) * line
        fill_rect(image, left, row_top, left + pixels, row_top + pixels, rgb(COLOURS[unit]))
        stamp(image, text_mask(unit, pixels), left + round(pixels * 1.5), row_top)


def write_png(path, image):
    height, width, _ = image.shape
    raw = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    rows = b"".join(b"\x00" + raw[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw placed cells coloured by unit.")
    parser.add_argument("units", help="units.tsv of scripts/unit_placement.py")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    die, cells, macros = read_units(arguments.units)
    width = arguments.width
    scale = width / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)

    # text height and legend columns follow the picture's width
    pixels = max(8, round(width / 60))
    pitch = max(text_mask(unit, pixels).shape[1] for unit in UNITS) + 3 * pixels
    columns = max(1, (width - pixels) // pitch)
    pitch = (width - pixels) // columns
    legend_rows = -(-len(UNITS) // columns)
    legend_top = die_height + pixels
    height = legend_top + legend_rows * round(pixels * 1.6) + pixels // 2

    image = numpy.empty((height, width, 3))
    image[:] = WHITE
    die_image = image[:die_height]
    cover = cell_cover(cells, die, scale, width, die_height)
    paint_cells(die_image, box_filter(cover, round(scale)))
    paint_macros(die_image, macros, die, scale, pixels)
    frame(die_image, 0, 0, width, die_height, INK)
    paint_legend(image, legend_top, pixels, columns, pitch)

    write_png(arguments.png, image)


if __name__ == "__main__":
    main()
