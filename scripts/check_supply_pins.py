#!/usr/bin/env python3
# Partitions' supply pins against the top's straps: every stripe of a partition's supply pins is cut into pieces
# that tile it (the same metal as one shape), no piece is longer than the limit, and every M7 strap of the top that
# crosses a partition lands inside one piece of its net on each stripe, so that its via is whole

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Check, final, run  # noqa: E402

NETS = ("VDD", "VSS")
EPS = 1e-6


def read_lef_pins(check, path, layer):
    # Rectangles of each supply pin on the layer, in um
    pins = {net: [] for net in NETS}
    size = None
    pin = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and len(words) > 1:
            current = words[1]
        elif words[0] == "RECT" and pin in NETS and current == layer:
            try:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
            except ValueError:
                check.broken("%s: unreadable line %r" % (path, line.strip()))
                continue
            pins[pin].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None:
        check.broken("%s: no SIZE" % path)
    return size, pins


def read_top(check, path, masters):
    # Partition instances and the top's vertical straps of each supply net on the strap layer, in um
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        check.broken("%s: no UNITS" % path)
        return [], {}
    scale = float(units.group(1))
    instances = []
    pattern = r"-\s+(\S+)\s+(%s)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % "|".join(masters)
    for name, master, x, y, orient in re.findall(pattern, text):
        instances.append((name, master, int(x) / scale, int(y) / scale, orient))
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        check.broken("%s: no SPECIALNETS section" % path)
        return instances, {}
    section = text[start:end]
    straps = {}
    for net in NETS:
        match = re.search(r"\n\s*-\s+%s\b(.*?);\s*\n" % net, section, re.S)
        if not match:
            check.broken("%s: no special net %s" % (path, net))
            continue
        found = []
        for width, x1, y1, x2, y2 in re.findall(
                r"\bM7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", match.group(1)):
            if x2 not in ("*", x1) or y2 == "*":
                continue
            low, high = sorted((int(y1), int(y2)))
            found.append((int(x1) / scale, int(width) / scale, low / scale, high / scale))
        straps[net] = found
    return instances, straps


def stripes_of(rects):
    # Group pieces by their y extent, sorted along x
    groups = {}
    for x1, y1, x2, y2 in rects:
        groups.setdefault((round(y1, 4), round(y2, 4)), []).append((x1, x2))
    return {key: sorted(value) for key, value in groups.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", default=final("aida_mvu", "def"))
    parser.add_argument("--lef", action="append", default=[], metavar="MASTER=PATH")
    parser.add_argument("--layer", default="M6", help="the partitions' supply pin layer")
    parser.add_argument("--max-piece", type=float, default=8.64, help="longest piece allowed, in um")
    args = parser.parse_args()
    lefs = dict(item.split("=", 1) for item in args.lef) or {level: final(level, "lef") for level in ("aida_lane", "aida_fe")}
    check = Check("supply_pins")
    if not check.require([args.top_def] + list(lefs.values())):
        return check.finish()

    masters = {}
    for master, path in lefs.items():
        size, pins = read_lef_pins(check, path, args.layer)
        masters[master] = (size, {net: stripes_of(rects) for net, rects in pins.items()})
        for net in NETS:
            stripes = masters[master][1][net]
            if not stripes:
                check.broken("%s: no %s pin on %s" % (path, net, args.layer))
                continue
            pieces = sum(len(value) for value in stripes.values())
            longest = max(x2 - x1 for value in stripes.values() for x1, x2 in value)
            gaps = [(key, left, right) for key, value in stripes.items()
                    for (_, left), (right, _) in zip(value, value[1:]) if abs(left - right) > EPS]
            for key, left, right in gaps[:5]:
                check.fail("%s %s: the stripe at y %.3f-%.3f has a gap or overlap between %.3f and %.3f um"
                           % (master, net, key[0], key[1], left, right))
            if longest > args.max_piece + EPS:
                check.fail("%s %s: a pin piece is %.2f um long, over %.2f um" % (master, net, longest, args.max_piece))
            if not gaps and longest <= args.max_piece + EPS:
                check.ok("%s %s: %d stripes in %d pieces that tile them, the longest %.2f um"
                         % (master, net, len(stripes), pieces, longest))

    instances, straps = read_top(check, args.top_def, list(masters))
    if not instances:
        check.broken("%s: no partition instance" % args.top_def)
    for net in NETS:
        if net in straps and not straps[net]:
            check.broken("%s: no M7 strap of %s" % (args.top_def, net))
    for name, master, ox, oy, orient in instances:
        size, pins = masters[master]
        if size is None:
            continue
        if orient not in ("N", "FN"):
            check.broken("%s: orientation %s is not read" % (name, orient))
            continue
        width, height = size
        for net in NETS:
            landings = 0
            split = []
            for x, strap_width, low, high in straps.get(net, []):
                local = x - ox if orient == "N" else ox + width - x
                left, right = local - strap_width / 2, local + strap_width / 2
                if right <= 0 or left >= width:
                    continue
                for (y1, y2), pieces in pins[net].items():
                    if high < oy + y1 or low > oy + y2:
                        continue
                    if right <= pieces[0][0] or left >= pieces[-1][1]:
                        continue
                    landings += 1
                    # A cut between two pieces under the strap splits its via
                    if any(left + EPS < cut < right - EPS for _, cut in pieces[:-1]):
                        split.append((x, oy + y1))
            for x, y in split[:5]:
                check.fail("%s %s: the top's M7 strap at x %.3f um crosses a cut of the pin stripe at y %.3f um"
                           % (name, net, x, y))
            if len(split) > 5:
                check.fail("%s %s: %d more straps cross a cut" % (name, net, len(split) - 5))
            if not landings:
                check.broken("%s %s: no M7 strap lands on the pins" % (name, net))
            elif not split:
                check.ok("%s %s: %d strap landings, each inside one pin piece" % (name, net, landings))
    return check.finish()


if __name__ == "__main__":
    run(main, "supply_pins")
