#!/usr/bin/env python3
import argparse
import csv
import pathlib
import struct
import sys
import tomllib
import zlib

import numpy as np

# 5x7 glyphs, one number a row, the leftmost pixel in the bit of value 16
FONT = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
}
FONT_SIZE = 2
LINE = 7 * FONT_SIZE
MARGIN = 10

# palette: white, black, then the colour scale from no drop to the full scale
WHITE, BLACK = 0, 1
LEVELS = 250
SCALE_COLOURS = np.array([(40, 40, 170), (0, 140, 255), (40, 190, 90), (250, 210, 0), (215, 25, 25)])
TICK_STEPS = (0.05, 0.1, 0.2, 0.25, 0.3, 0.4, 0.5, 0.6, 0.8, 1.0, 2.0, 2.5, 5.0)

# a map is enlarged by whole pixels a bin up to this width
MAP_WIDTH = 900


def limits(level):
    with open(f"signoff/{level}.limits.toml", "rb") as file:
        return tomllib.load(file)


def palette():
    steps = np.linspace(0, 1, LEVELS)
    knots = np.linspace(0, 1, len(SCALE_COLOURS))
    scale = np.stack([np.interp(steps, knots, SCALE_COLOURS[:, channel]) for channel in range(3)], axis=1)
    return np.vstack([(255, 255, 255), (0, 0, 0), scale]).astype(np.uint8)


def text_mask(text):
    try:
        glyphs = np.array([FONT[char] for char in text])
    except KeyError as error:
        raise ValueError(f"ir map: the font has no glyph for {error.args[0]!r} in {text!r}")
    pixels = (glyphs[:, :, None] >> np.arange(4, -1, -1)) & 1
    pixels = np.pad(pixels, ((0, 0), (0, 0), (0, 1)))
    mask = pixels.transpose(1, 0, 2).reshape(7, -1)[:, :-1].astype(bool)
    return mask.repeat(FONT_SIZE, axis=0).repeat(FONT_SIZE, axis=1)


def put_text(canvas, text, x, y):
    mask = text_mask(text)
    canvas[y:y + mask.shape[0], x:x + mask.shape[1]][mask] = BLACK


def text_width(text):
    return (6 * len(text) - 1) * FONT_SIZE


def tick_step(full_scale_pct, length, label_width):
    for step in TICK_STEPS:
        count = full_scale_pct / step
        if abs(count - round(count)) < 1e-6 and length / round(count) >= label_width + 2 * MARGIN:
            return full_scale_pct / round(count)
    return full_scale_pct


def write_png(picture, canvas, notes):
    def chunk(kind, payload):
        body = kind + payload
        return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    # every line filtered against the one above, since a bin repeats over several lines
    height, width = canvas.shape
    rows = canvas.astype(np.int16)
    filtered = np.diff(rows, axis=0, prepend=0).astype(np.uint8)
    raw = np.hstack([np.full((height, 1), 2, dtype=np.uint8), filtered]).tobytes()

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", palette().tobytes())
    for key, value in notes.items():
        png += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(picture).write_bytes(png)


def draw(points, picture, supply, full_scale_pct, title, bin_size=1.0, scale=None, notes=None):
    data = np.array(points)
    if full_scale_pct <= 0:
        raise ValueError(f"ir map: full scale {full_scale_pct}% is not above zero")

    # worst drop in each bin, the first line of the array at the south edge
    columns = int(np.ceil(data[:, 0].max() / bin_size)) + 1
    rows = int(np.ceil(data[:, 1].max() / bin_size)) + 1
    row_of = (data[:, 1] / bin_size).astype(int)
    column_of = (data[:, 0] / bin_size).astype(int)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row_of, column_of), data[:, 2])
    peak_index = int(np.argmax(data[:, 2]))
    peak = data[peak_index, 2]

    # colour index of each bin, white where no pin lies, red at the full scale and above
    full_scale = full_scale_pct / 100 * supply
    level = np.clip(worst / full_scale, 0, 1)
    bins = np.where(np.isinf(worst), WHITE, 2 + np.rint(level * (LEVELS - 1))).astype(np.uint8)[::-1]
    scale = scale or max(1, MAP_WIDTH // columns)
    image = bins.repeat(scale, axis=0).repeat(scale, axis=1)
    map_height, map_width = image.shape

    # title, map with a frame, colour bar with its labels
    label_width = text_width(f"{1e3 * full_scale:.2f} mV")
    heading = f"{title.upper()}  WORST {100 * peak / supply:.2f}% {1e3 * peak:.2f} mV"
    width = max(map_width + 2, text_width(heading), label_width * 2) + 2 * MARGIN
    map_x = (width - map_width) // 2
    map_y = MARGIN + LINE + MARGIN
    bar_y = map_y + map_height + 1 + MARGIN + FONT_SIZE * 4
    bar_height = 3 * FONT_SIZE * 3
    label_y = bar_y + bar_height + FONT_SIZE * 3
    height = label_y + 2 * LINE + FONT_SIZE * 3 + MARGIN
    canvas = np.full((height, width), WHITE, dtype=np.uint8)

    put_text(canvas, heading, MARGIN, MARGIN)
    canvas[map_y - 1:map_y + map_height + 1, map_x - 1:map_x + map_width + 1] = BLACK
    canvas[map_y:map_y + map_height, map_x:map_x + map_width] = image

    # worst point ringed in black, with a white edge to keep it clear of the colours around it
    center_x = map_x + (column_of[peak_index] + 0.5) * scale
    center_y = map_y + (rows - 1 - row_of[peak_index] + 0.5) * scale
    radius = 4 * FONT_SIZE + scale
    lines, places = np.mgrid[0:height, 0:width]
    distance = np.hypot(places + 0.5 - center_x, lines + 0.5 - center_y)
    canvas[(distance >= radius - 3) & (distance <= radius + 2)] = WHITE
    canvas[(distance >= radius - 2) & (distance <= radius + 1)] = BLACK

    bar_x = MARGIN + label_width // 2
    bar_length = width - 2 * bar_x
    shade = 2 + np.rint(np.linspace(0, 1, bar_length) * (LEVELS - 1)).astype(np.uint8)
    canvas[bar_y:bar_y + bar_height, bar_x:bar_x + bar_length] = shade
    canvas[bar_y - 1, bar_x - 1:bar_x + bar_length + 1] = BLACK
    canvas[bar_y + bar_height, bar_x - 1:bar_x + bar_length + 1] = BLACK
    canvas[bar_y - 1:bar_y + bar_height + 1, bar_x - 1] = BLACK
    canvas[bar_y - 1:bar_y + bar_height + 1, bar_x + bar_length] = BLACK

    # worst drop marked over the bar
    mark = bar_x + round(min(peak / full_scale, 1) * (bar_length - 1))
    for step in range(FONT_SIZE * 3):
        canvas[bar_y - 2 - step, max(mark - step, 0):mark + step + 1] = BLACK

    # ticks in percent of the supply and in mV
    step = tick_step(full_scale_pct, bar_length, label_width)
    for count in range(round(full_scale_pct / step) + 1):
        value = count * step
        x = bar_x + round(count / round(full_scale_pct / step) * (bar_length - 1))
        canvas[bar_y + bar_height:label_y - FONT_SIZE, x] = BLACK
        for line, label in enumerate((f"{round(value, 4):g}%", f"{10 * value * supply:.2f} mV")):
            put_text(canvas, label, x - text_width(label) // 2, label_y + line * (LINE + FONT_SIZE * 3))

    write_png(picture, canvas, notes or {})
    return peak, data[peak_index, :2], width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a static IR run")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
    parser.add_argument("--level", help="the level whose share of the drop limit is the full scale")
    parser.add_argument("--full-scale-pct", type=float, help="drop drawn in red, in percent of the supply")
    parser.add_argument("--title", help="first words of the title line")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, help="pixels per bin")
    args = parser.parse_args()

    full_scale_pct = args.full_scale_pct
    if full_scale_pct is None:
        if not args.level:
            sys.exit("ir map: give --full-scale-pct or the --level whose share sets it")
        full_scale_pct = limits(args.level)["limits"]["ir_drop_pct"]
    net = pathlib.Path(args.voltages).name.split(".")[0]
    title = args.title or " ".join(word for word in (args.level, net) if word)

    # instance pins with their voltage
    points = []
    with open(args.voltages) as file:
        for row in csv.DictReader(file):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir map: cannot read the line {row} of {args.voltages}")
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, drop))
    if not points:
        sys.exit(f"ir map: {args.voltages} holds no pin")

    notes = {"Title": title, "Source": args.voltages, "Software": "scripts/ir_map.py"}
    peak, where, width, height = draw(points, args.picture, args.supply, full_scale_pct, title, args.bin,
                                      args.scale, notes)
    print(f"ir map: {len(points)} pins, worst drop {1000 * peak:.2f} mV ({100 * peak / args.supply:.2f}%) "
          f"at ({where[0]:.2f}, {where[1]:.2f}) um, full scale {full_scale_pct:g}%, "
          f"{width} x {height} pixels in {args.picture}")


if __name__ == "__main__":
    main()
