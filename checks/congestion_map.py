#!/usr/bin/env python3
"""Congestion map of a routed layout, from the table of congestion_map.tcl"""

import argparse
import bisect
import re
import struct
import sys
import zlib

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HEADER = "layer\tx\ty\txlo_um\tylo_um\txhi_um\tyhi_um\tused\tcapacity"
NOTES = ("database", "grid", "nets", "usage", "capacity")

# The table rounds to 0.001 track, so a gcell is full or over only beyond that.
ROUNDING = 0.001
BUSY = 0.8

# Colours
DARK = (12, 7, 38)
RAMP = [(0.0, DARK), (0.25, (80, 18, 123)), (0.5, (182, 54, 121)),
        (0.75, (251, 136, 97)), (1.0, (252, 253, 191))]
OVERFLOW = (0, 230, 255)
BLOCKED = (96, 96, 96)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 5x7 glyphs, one hex byte per row, bit 4 at the left
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F",
    "3": "1F02040201110E", "4": "02060A121F0202", "5": "1F101E0101110E",
    "6": "0608101E11110E", "7": "1F010204080808", "8": "0E11110E11110E",
    "9": "0E11110F01020C", "A": "0E1111111F1111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F",
    "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211",
    "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D",
    "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A",
    "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    " ": "00000000000000", "%": "18190204081303", ".": "00000000000C0C",
    ":": "000C0C000C0C00", "-": "0000001F000000", ">": "08040201020408",
    "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    ",": "000000000C0408", "_": "0000000000001F", "=": "00001F001F0000",
}


class Failure(Exception):
    pass


def read_table(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")
    if not lines:
        raise Failure(f"{path} is empty")

    notes = {}
    cells = {layer: {} for layer in LAYERS}
    header_seen = False
    for number, line in enumerate(lines, 1):
        note = re.fullmatch(r"# (\w+): (.+)", line)
        if note and note.group(1) in NOTES and not header_seen:
            notes[note.group(1)] = note.group(2)
            continue
        if line == HEADER and not header_seen:
            header_seen = True
            continue
        fields = line.split("\t")
        if not header_seen or len(fields) != 9 or fields[0] not in cells:
            raise Failure(f"line {number} of {path} not parsed: {line[:60]!r}")
        try:
            x, y = int(fields[1]), int(fields[2])
            bounds = tuple(float(field) for field in fields[3:7])
            used, capacity = float(fields[7]), float(fields[8])
        except ValueError:
            raise Failure(f"line {number} of {path} not parsed: {line[:60]!r}")
        if used < 0 or capacity < 0 or (x, y) in cells[fields[0]]:
            raise Failure(f"line {number} of {path} not parsed: {line[:60]!r}")
        cells[fields[0]][(x, y)] = (bounds, used, capacity)

    for note in NOTES:
        if note not in notes:
            raise Failure(f"{path} has no '# {note}:' line")
    return notes, cells


def grid_of(cells):
    """Gcell edges in um along x and y, the same for every layer"""
    reference = cells[LAYERS[0]]
    columns = 1 + max(x for x, _ in reference)
    rows = 1 + max(y for _, y in reference)
    if len(reference) != columns * rows:
        raise Failure(f"{LAYERS[0]} has {len(reference)} gcells, not {columns} x {rows}")
    for layer in LAYERS[1:]:
        if cells[layer].keys() != reference.keys():
            raise Failure(f"{layer} has gcells other than those of {LAYERS[0]}")
    x_edges = [reference[(x, 0)][0][0] for x in range(columns)] + [reference[(columns - 1, 0)][0][2]]
    y_edges = [reference[(0, y)][0][1] for y in range(rows)] + [reference[(0, rows - 1)][0][3]]
    return x_edges, y_edges


def layer_figures(gcells):
    ratios = []
    blocked = 0
    blocked_used = 0
    over = 0
    busy = 0
    for _, used, capacity in gcells.values():
        if capacity < ROUNDING:
            blocked += 1
            blocked_used += used >= ROUNDING
            continue
        ratio = used / capacity
        ratios.append(ratio)
        over += used > capacity + ROUNDING
        busy += used > BUSY * capacity + ROUNDING
    return {
        "used": sum(used for _, used, _ in gcells.values()),
        "capacity": sum(capacity for _, _, capacity in gcells.values()),
        "mean": sum(ratios) / len(ratios) if ratios else 0.0,
        "max": max(ratios, default=0.0),
        "busy": busy,
        "over": over,
        "blocked": blocked,
        "blocked_used": blocked_used,
    }


def colour(used, capacity):
    if capacity < ROUNDING:
        return BLOCKED
    if used > capacity + ROUNDING:
        return OVERFLOW
    ratio = min(used / capacity, 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(self, left, top, width, height, rgb):
        row = bytes(rgb) * width
        for y in range(top, top + height):
            start = 3 * (y * self.width + left)
            self.pixels[start:start + 3 * width] = row

    def text(self, left, top, string, scale=2):
        for offset, char in enumerate(string.upper()):
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(left + offset * 6 * scale + column * scale, top + row * scale,
                                  scale, scale, INK)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * y:3 * self.width * (y + 1)])
                       for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def text_width(string, scale=2):
    return len(string) * 6 * scale


def draw(path, cells, figures, x_edges, y_edges, title):
    # Panel size, from the die at a scale that keeps every gcell visible
    die_width = x_edges[-1] - x_edges[0]
    die_height = y_edges[-1] - y_edges[0]
    map_height = max(300, len(y_edges) - 1)
    scale = map_height / die_height
    map_width = max(1, round(die_width * scale))
    captions = {}
    for layer in LAYERS:
        figure = figures[layer]
        captions[layer] = [
            f"{layer}  MAX {100 * figure['max']:.0f}%",
            f"MEAN {100 * figure['mean']:.1f}%",
            f">80% {figure['busy']}  >100% {figure['over']}",
        ]
    panel_width = max([map_width] + [text_width(line) for lines in captions.values() for line in lines])
    margin = 16
    caption_height = 3 * 18 + 6
    legend_height = 70
    width = 3 * panel_width + 4 * margin
    height = margin + 20 + 2 * (caption_height + map_height + margin) + legend_height
    canvas = Canvas(width, height)
    canvas.text(margin, margin, title)

    # Panels, north up
    x_centres = [x_edges[0] + (column + 0.5) / scale for column in range(map_width)]
    y_centres = [y_edges[-1] - (row + 0.5) / scale for row in range(map_height)]
    x_index = [min(bisect.bisect_right(x_edges, x) - 1, len(x_edges) - 2) for x in x_centres]
    y_index = [min(bisect.bisect_right(y_edges, y) - 1, len(y_edges) - 2) for y in y_centres]
    for number, layer in enumerate(LAYERS):
        left = margin + (number % 3) * (panel_width + margin)
        top = margin + 20 + (number // 3) * (caption_height + map_height + margin)
        for line, caption in enumerate(captions[layer]):
            canvas.text(left, top + 18 * line, caption)
        top += caption_height
        gcells = cells[layer]
        colours = {key: bytes(colour(used, capacity)) for key, (_, used, capacity) in gcells.items()}
        for row, y in enumerate(y_index):
            line = b"".join(colours[(x, y)] for x in x_index)
            start = 3 * ((top + row) * width + left)
            canvas.pixels[start:start + 3 * map_width] = line

    # Scale and keys
    left = margin
    top = height - legend_height + 4
    bar = 300
    for step in range(bar):
        canvas.fill(left + step, top, 1, 16, colour(step / (bar - 1), 1.0))
    for share in (0, 50, 100):
        label = f"{share}%"
        x = left + round(share / 100 * (bar - 1))
        canvas.fill(x, top + 16, 1, 5, INK)
        canvas.text(min(max(left, x - text_width(label) // 2), left + bar - text_width(label)), top + 24, label)
    left += bar + 2 * margin
    for rgb, label in ((OVERFLOW, "OVER 100%"), (BLOCKED, "NO TRACKS")):
        canvas.fill(left, top, 16, 16, rgb)
        canvas.text(left + 22, top + 1, label)
        left += 22 + text_width(label) + 2 * margin
    canvas.text(margin, top + 48, "USED / CAPACITY TRACKS PER GCELL")
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table of congestion_map.tcl")
    parser.add_argument("--png", required=True, help="picture to write")
    args = parser.parse_args()

    try:
        notes, cells = read_table(args.table)
        routed = re.match(r"(\d+) of (\d+) signal nets routed", notes["nets"])
        if not routed:
            raise Failure(f"'# nets:' line not parsed: {notes['nets']}")
        if int(routed.group(1)) == 0:
            raise Failure(f"no routed signal wires in {notes['database']} ({notes['nets']})")
        for layer in LAYERS:
            if not cells[layer]:
                raise Failure(f"no {layer} gcells in {args.table}")
        x_edges, y_edges = grid_of(cells)

        figures = {layer: layer_figures(cells[layer]) for layer in LAYERS}
        for layer in LAYERS:
            if figures[layer]["capacity"] < ROUNDING:
                raise Failure(f"{layer} has no track capacity")
        if sum(figure["used"] for figure in figures.values()) < ROUNDING:
            raise Failure(f"no routed wire on {LAYERS[0]} to {LAYERS[-1]} in {notes['database']}")

        print(f"database {notes['database']}, {notes['nets']}")
        print(f"grid: {notes['grid']}")
        for layer in LAYERS:
            figure = figures[layer]
            print(f"{layer}: used {figure['used']:.0f} of {figure['capacity']:.0f} tracks"
                  f" ({100 * figure['used'] / figure['capacity']:.2f}%),"
                  f" gcell mean {100 * figure['mean']:.1f}% max {100 * figure['max']:.0f}%,"
                  f" above 80% {figure['busy']}, above 100% {figure['over']},"
                  f" no tracks {figure['blocked']} ({figure['blocked_used']} with wires)")

        grid_size = re.search(r"([\d.]+) um", notes["grid"])
        title = (f"ROUTED TRACK USE, GCELL {grid_size.group(1) if grid_size else '?'} UM,"
                 f" {len(x_edges) - 1} X {len(y_edges) - 1}")
        try:
            draw(args.png, cells, figures, x_edges, y_edges, title)
        except OSError as error:
            raise Failure(f"cannot write {args.png} ({error.strerror})")
    except Failure as failure:
        print(f"CHECK congestion_map FAIL {failure}")
        return 1

    overflow = sum(figures[layer]["over"] for layer in LAYERS)
    peak = max(LAYERS, key=lambda layer: figures[layer]["max"])
    total_used = sum(figures[layer]["used"] for layer in LAYERS)
    total_capacity = sum(figures[layer]["capacity"] for layer in LAYERS)
    print(f"CHECK congestion_map PASS use {100 * total_used / total_capacity:.1f}% of M2-M7,"
          f" highest gcell {100 * figures[peak]['max']:.0f}% on {peak},"
          f" {overflow} gcells over capacity, map {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
