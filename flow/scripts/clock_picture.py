#!/usr/bin/env python3
"""Picture of the top's clk_core distribution over the partitions' outlines."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

PARTITIONS = ("aida_lane", "aida_fe")
SCALE = 3.0
DISTRIBUTION = re.compile(r"^(clk_core|clock_(trunk|tap|delay)\S*)$")
REGISTER_TREE = re.compile(r"^(clknet_\S*_clk_core|clock_repeater_\d+_net)$")
DISTRIBUTION_CELLS = re.compile(r"^clock_(trunk|tap|delay)\S*$")


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for found in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, _ = found.groups()
        components[name] = (master, float(x) / units, float(y) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if not (DISTRIBUTION.match(name) or REGISTER_TREE.match(name)):
            continue
        segments = []
        for piece in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            piece = re.sub(r"RECT \([^)]*\)", "", piece)
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            segments += [(start, end) for start, end in zip(points, points[1:])]
        nets[name] = segments
    return die, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the partitions' abstracts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, nets = read_def(args.def_path)
    width, height = die[2] * SCALE, die[3] * SCALE

    def point(x, y):
        return int(round(x * SCALE)), int(round(height - y * SCALE))

    # Draw into an RGB raster, since the converter's own SVG renderer drops strokes
    columns, rows = int(width) + 1, int(height) + 1
    pixels = bytearray(b"\xff" * (columns * rows * 3))

    def paint(x, y, colour):
        if 0 <= x < columns and 0 <= y < rows:
            at = (y * columns + x) * 3
            pixels[at:at + 3] = colour

    def box(left, top, right, bottom, colour):
        for y in range(max(top, 0), min(bottom, rows - 1) + 1):
            for x in range(max(left, 0), min(right, columns - 1) + 1):
                paint(x, y, colour)

    def line(start, end, colour, thick):
        (x1, y1), (x2, y2) = start, end
        steps = max(abs(x2 - x1), abs(y2 - y1), 1)
        for step in range(steps + 1):
            x = x1 + (x2 - x1) * step // steps
            y = y1 + (y2 - y1) * step // steps
            box(x - thick // 2, y - thick // 2, x + thick // 2, y + thick // 2, colour)

    labels = []

    # Outline and name each partition
    for name, (master, x, y) in sorted(components.items()):
        if master not in PARTITIONS:
            continue
        box_width, box_height = sizes[master]
        left, top = point(x, y + box_height)
        right, bottom = point(x + box_width, y)
        box(left, top, right, bottom, b"\x55\x55\x55")
        box(left + 2, top + 2, right - 2, bottom - 2, b"\xee\xee\xee")
        labels.append((name, (left + right) // 2 - 40, (top + bottom) // 2))

    # Draw the top's register tree faintly, then the distribution to the partitions
    for pattern, colour, thick in ((REGISTER_TREE, b"\xf0\xa0\x50", 1), (DISTRIBUTION, b"\xc0\x00\x00", 3)):
        for name, segments in nets.items():
            if pattern.match(name):
                for start, end in segments:
                    line(point(*start), point(*end), colour, thick)

    # Mark the trunk's buffers, the taps and the delay lines
    for name, (master, x, y) in sorted(components.items()):
        if DISTRIBUTION_CELLS.match(name):
            centre_x, centre_y = point(x, y)
            box(centre_x - 3, centre_y - 3, centre_x + 3, centre_y + 3, b"\x00\x00\x80")

    raster = Path(args.out).with_suffix(".ppm")
    raster.write_bytes(b"P6 %d %d 255\n" % (columns, rows) + bytes(pixels))
    command = ["convert", str(raster), "-font", "DejaVu-Sans", "-fill", "#333333", "-pointsize", "26"]
    for text, x, y in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    legend = "clk_core: trunk, taps and delay lines in red, their buffers in blue, the top's register tree in orange"
    command += ["-background", "white", "-gravity", "south", "-splice", "0x26", "-gravity", "southwest",
                "-pointsize", "16", "-fill", "#000000", "-annotate", "+10+5", legend, args.out]
    result = subprocess.run(command)
    raster.unlink()
    if result.returncode != 0 or not Path(args.out).is_file():
        sys.exit(f"clock picture: no picture {args.out} written")
    print(f"clock picture: wrote {args.out}")


if __name__ == "__main__":
    main()
