#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np

HEADER = "kind,name,xmin,ymin,xmax,ymax"
SUPERSAMPLE = 8
MIN_COVER = 0.125  # cell area share below which a pixel stays white
MARGIN = 16
TICK = 10
TEXT_SCALE = 2
SCALE_BAR_UM = 20

# UNIT COLOURS
UNITS = [
    ("u_srs_in", r"u_srs_in", "1f77b4"),
    ("u_dft_row", r"u_dft_row", "17becf"),
    ("u_dft_col", r"u_dft_col", "9edae5"),
    ("u_power", r"u_power", "ff7f0e"),
    ("u_pwr_bank[0..3]", r"u_pwr_bank\[[0-3]\]", "ffbb78"),
    ("u_select", r"u_select", "bcbd22"),
    ("u_product", r"u_product", "2ca02c"),
    ("u_cov_bank[0..2]", r"u_cov_bank\[[0-2]\]", "98df8a"),
    ("u_merge", r"u_merge", "d62728"),
    ("u_readout", r"u_readout", "9467bd"),
    ("u_regs", r"u_regs", "e377c2"),
    ("u_bus_pipe", r"u_bus_pipe", "8c564b"),
    ("top level, clock tree", r"top|u_rst_sync", "c7c7c7"),
]

# PIN GROUPS
# The AHB reset is matched before the AHB prefix, so that it is drawn with the
# clocks and the other resets.
PINS = [
    ("clocks, resets", r"clk|hclk|rst_n|s_ahb_hresetn", "000000"),
    ("SRS input", r"s_axis_srs_\w+(\[\d+\])?", "2166ac"),
    ("AHB-Lite", r"s_ahb_\w+(\[\d+\])?", "c51b7d"),
    ("covariance port", r"cov_\w+(\[\d+\])?", "00682f"),
    ("bus in (dl_in)", r"dl_in_\w+(\[\d+\])?", "e66101"),
    ("bus out (dl_out)", r"dl_out_\w+(\[\d+\])?", "7f3b08"),
    ("scan", r"scan_\w+(\[\d+\])?|test_mode", "d7191c"),
]

MACRO_LABELS = [(r"u_pwr_bank\[(\d+)\]\..*", "P"), (r"u_cov_bank\[(\d+)\]\..*", "C")]
MACRO_FILL = "4a5560"

# BITMAP FONT
# Five columns by nine rows, one hex byte a row with the left column in bit 4.
# Rows 7 and 8 hold descenders.
FONT = {
    " ": "",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e",
    "9": "0e11110f01020c",
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e",
    "H": "1111111f111111", "L": "1010101010101f", "P": "1e11111e101010",
    "R": "1e11111e141211", "S": "0f10100e01011e",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808",
    "g": "00000f1111110f010e", "h": "10101619111111", "i": "04000c0404040e",
    "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e",
    "p": "00001e1111111e1010", "q": "00000f1111110f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d",
    "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "0000111111110f010e", "z": "00001f0204081f",
    "_": "000000000000001f", "[": "0e08080808080e", "]": "0e02020202020e",
    ".": "00000000000c0c", ",": "00000000000c0408", "-": "0000001f000000",
    "(": "02040808080402", ")": "08040202020408",
}


def glyph(char):
    if char not in FONT:
        raise SystemExit(f"unit_map: no glyph for {char!r}")
    code = FONT[char].ljust(18, "0")
    rows = [int(code[index:index + 2], 16) for index in range(0, 18, 2)]
    return np.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in rows], dtype=bool)


def text_width(text, scale):
    return len(text) * 6 * scale - scale


def draw_text(canvas, text, x, y, colour, scale):
    for position, char in enumerate(text):
        mask = np.kron(glyph(char), np.ones((scale, scale), dtype=bool))
        left = x + position * 6 * scale
        region = canvas[y:y + mask.shape[0], left:left + mask.shape[1]]
        region[mask[:region.shape[0], :region.shape[1]]] = colour


def hex_colour(value):
    return tuple(int(value[index:index + 2], 16) for index in (0, 2, 4))


# DUMP
def read_dump(path):
    boxes = {"die": [], "core": [], "macro": [], "cell": [], "pin": []}
    try:
        with open(path, newline="") as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        raise SystemExit(f"unit_map: cannot read the dump: {problem}")
    if len(lines) < 2 or not lines[0].startswith("# ") or lines[1] != HEADER:
        raise SystemExit(f"unit_map: {path} does not start with a source line and the header {HEADER}")
    for number, fields in enumerate(csv.reader(lines[2:]), start=3):
        if len(fields) != 6 or fields[0] not in boxes or not fields[1]:
            raise SystemExit(f"unit_map: {path}:{number}: unparsed line {','.join(fields)!r}")
        try:
            box = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise SystemExit(f"unit_map: {path}:{number}: unparsed coordinates {','.join(fields)!r}")
        if box[0] >= box[2] or box[1] >= box[3]:
            raise SystemExit(f"unit_map: {path}:{number}: empty box {','.join(fields)!r}")
        boxes[fields[0]].append((fields[1], box, number))
    for kind in ("die", "core"):
        if len(boxes[kind]) != 1:
            raise SystemExit(f"unit_map: {path} has {len(boxes[kind])} {kind} records, expected one")
    for kind in ("macro", "cell", "pin"):
        if not boxes[kind]:
            raise SystemExit(f"unit_map: {path} has no {kind} records")
    die = boxes["die"][0][1]
    for kind in ("core", "macro", "cell", "pin"):
        for name, box, number in boxes[kind]:
            if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                raise SystemExit(f"unit_map: {path}:{number}: {kind} {name} lies outside the die")
    return lines[0][2:], boxes


def classify(name, groups, what, number, path):
    for index, (_, pattern, _) in enumerate(groups):
        if re.fullmatch(pattern, name):
            return index
    raise SystemExit(f"unit_map: {path}:{number}: {what} {name} belongs to no group of the legend")


def macro_label(name, number, path):
    for pattern, prefix in MACRO_LABELS:
        match = re.fullmatch(pattern, name)
        if match:
            return prefix + match.group(1)
    raise SystemExit(f"unit_map: {path}:{number}: macro {name} is not a power or covariance bank")


# PNG
def png_chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


def write_png(path, canvas, palette, notes):
    height, width = canvas.shape
    raw = b"".join(b"\x00" + row.tobytes() for row in canvas)
    data = b"\x89PNG\r\n\x1a\n"
    data += png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += png_chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
    for key, value in notes:
        data += png_chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    data += png_chunk(b"IDAT", zlib.compress(raw, 9))
    data += png_chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="CSV written by flow/unit_map.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--height", type=int, default=600, help="image height in pixels")
    arguments = parser.parse_args()

    source, boxes = read_dump(arguments.dump)
    die = boxes["die"][0][1]
    core = boxes["core"][0][1]

    # PALETTE
    palette = [hex_colour("ffffff")]
    unit_colour = []
    for _, _, colour in UNITS:
        unit_colour.append(len(palette))
        palette.append(hex_colour(colour))
    pin_colour = []
    for _, _, colour in PINS:
        pin_colour.append(len(palette))
        palette.append(hex_colour(colour))
    macro_fill = len(palette)
    palette.append(hex_colour(MACRO_FILL))
    black = len(palette)
    palette.append(hex_colour("000000"))
    core_line = len(palette)
    palette.append(hex_colour("a0a0a0"))
    white = 0

    # GEOMETRY
    scale = (arguments.height - 2 * MARGIN) / (die[3] - die[1])
    die_width = round((die[2] - die[0]) * scale)
    die_height = arguments.height - 2 * MARGIN
    labels = [label for label, _, _ in UNITS + PINS] + ["register-file macro", f"{SCALE_BAR_UM} um"]
    legend_x = MARGIN + die_width + MARGIN + 12
    width = legend_x + max(text_width(label, TEXT_SCALE) for label in labels) + 20 + 12
    canvas = np.zeros((arguments.height, width), dtype=np.uint8)

    def column(x):
        return MARGIN + round((x - die[0]) * scale)

    def row(y):
        return MARGIN + round((die[3] - y) * scale)

    def outline(box, colour, thickness=1):
        left, right = column(box[0]), column(box[2])
        top, bottom = row(box[3]), row(box[1])
        canvas[top:top + thickness, left:right] = colour
        canvas[bottom - thickness:bottom, left:right] = colour
        canvas[top:bottom, left:left + thickness] = colour
        canvas[top:bottom, right - thickness:right] = colour

    # CELLS
    # Cells are painted on a grid eight times finer, and each pixel takes the
    # unit with the largest cell area in it.
    fine = np.zeros((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE), dtype=np.uint8)
    fine_scale = scale * SUPERSAMPLE
    counts = [0] * len(UNITS)
    for unit, box, number in boxes["cell"]:
        group = classify(unit, UNITS, "cell unit", number, arguments.dump)
        counts[group] += 1
        left = round((box[0] - die[0]) * fine_scale)
        right = max(left + 1, round((box[2] - die[0]) * fine_scale))
        top = round((die[3] - box[3]) * fine_scale)
        bottom = max(top + 1, round((die[3] - box[1]) * fine_scale))
        fine[top:bottom, left:right] = group + 1
    blocks = fine.reshape(die_height, SUPERSAMPLE, die_width, SUPERSAMPLE)
    area = np.stack([(blocks == group + 1).sum(axis=(1, 3)) for group in range(len(UNITS))])
    covered = area.sum(axis=0) >= MIN_COVER * SUPERSAMPLE * SUPERSAMPLE
    dominant = np.array(unit_colour, dtype=np.uint8)[area.argmax(axis=0)]
    outline(core, core_line)
    die_pixels = canvas[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width]
    die_pixels[covered] = dominant[covered]

    # MACROS
    for name, box, number in boxes["macro"]:
        label = macro_label(name, number, arguments.dump)
        canvas[row(box[3]):row(box[1]), column(box[0]):column(box[2])] = macro_fill
        outline(box, black)
        centre_x = (column(box[0]) + column(box[2])) // 2
        centre_y = (row(box[3]) + row(box[1])) // 2
        draw_text(canvas, label, centre_x - text_width(label, 1) // 2, centre_y - 4, white, 1)
    outline(die, black)

    # PIN TICKS
    # Each pin goes to its nearest die edge. Neighbouring pins share a pixel,
    # so a dense group shows as a bar.
    pin_counts = [0] * len(PINS)
    for port, box, number in boxes["pin"]:
        group = classify(port, PINS, "port", number, arguments.dump)
        pin_counts[group] += 1
        colour = pin_colour[group]
        distance = {
            "west": box[0] - die[0], "east": die[2] - box[2],
            "south": box[1] - die[1], "north": die[3] - box[3],
        }
        edge = min(distance, key=distance.get)
        low_x, high_x = column(box[0]), max(column(box[0]) + 1, column(box[2]))
        low_y, high_y = row(box[3]), max(row(box[3]) + 1, row(box[1]))
        if edge == "west":
            canvas[low_y:high_y, MARGIN - TICK:MARGIN] = colour
        elif edge == "east":
            canvas[low_y:high_y, MARGIN + die_width:MARGIN + die_width + TICK] = colour
        elif edge == "north":
            canvas[MARGIN - TICK:MARGIN, low_x:high_x] = colour
        else:
            canvas[MARGIN + die_height:MARGIN + die_height + TICK, low_x:high_x] = colour

    # LEGEND
    pitch = 9 * TEXT_SCALE + 4
    y = MARGIN
    for (label, _, _), colour in zip(UNITS, unit_colour):
        canvas[y + 2:y + 14, legend_x:legend_x + 12] = colour
        draw_text(canvas, label, legend_x + 20, y, black, TEXT_SCALE)
        y += pitch
    canvas[y + 1:y + 15, legend_x:legend_x + 12] = black
    canvas[y + 2:y + 14, legend_x + 1:legend_x + 11] = macro_fill
    draw_text(canvas, "register-file macro", legend_x + 20, y, black, TEXT_SCALE)
    y += pitch + pitch // 2
    for (label, _, _), colour in zip(PINS, pin_colour):
        canvas[y + 6:y + 10, legend_x:legend_x + 12] = colour
        draw_text(canvas, label, legend_x + 20, y, black, TEXT_SCALE)
        y += pitch
    y += pitch // 2
    bar = round(SCALE_BAR_UM * scale)
    canvas[y + 6:y + 10, legend_x:legend_x + bar] = black
    draw_text(canvas, f"{SCALE_BAR_UM} um", legend_x + bar + 8, y, black, TEXT_SCALE)
    if y + pitch > arguments.height:
        raise SystemExit(f"unit_map: the legend needs {y + pitch} px, the image is {arguments.height} px high")

    size = write_png(arguments.image, canvas, palette, [("Software", "flow/unit_map.py"), ("Source", source)])

    # SUMMARY
    print(f"unit_map: {arguments.image}, {width} x {arguments.height} px, {size / 1024:.1f} KB, {scale:.3f} px per um")
    print(f"unit_map: {source}")
    for (label, _, _), count in zip(UNITS, counts):
        print(f"  {label:24s} {count:7d} cells")
    for name, box, _ in sorted(boxes["macro"], key=lambda item: (item[1][0], -item[1][1])):
        print(f"  {name:40s} x {box[0]:8.3f} to {box[2]:8.3f}, y {box[1]:8.3f} to {box[3]:8.3f}")
    for (label, _, _), count in zip(PINS, pin_counts):
        print(f"  {label:24s} {count:7d} pins")


if __name__ == "__main__":
    sys.exit(main())
