#!/usr/bin/env python3
# Read the static IR check's segment currents (NET.current.csv of a sign-off run) over one partition: the current
# that each column of the top's M6-to-M7 cuts carries into the partition's pins, and the pin-stripe segments at a
# node, with their drop estimated from the layer's sheet resistance and the stripe's width. For run records; it
# judges nothing.

import argparse
import collections
import csv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current", help="NET.current.csv of the ir check")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the partition's outline in the top, um")
    parser.add_argument("--node", nargs=2, type=float, metavar=("X", "Y"), help="a node on the pin stripes, um")
    parser.add_argument("--sheet", type=float, default=0.38, help="pin layer's sheet resistance, ohm per square")
    parser.add_argument("--width", type=float, default=0.288, help="pin stripe width, um")
    args = parser.parse_args()
    x1, y1, x2, y2 = args.box
    columns = collections.Counter()
    at_node = []
    with open(args.current) as handle:
        for row in csv.reader(handle):
            if not row or row[0].startswith("Node"):
                continue
            a_layer, ax, ay, b_layer, bx, by, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                float(row[5]), float(row[6])
            if {a_layer, b_layer} == {"M6", "M7"} and x1 <= ax <= x2 and y1 <= ay <= y2:
                columns[round(ax, 3)] += amps
            if args.node and a_layer == b_layer == "M6" and abs(ay - args.node[1]) < 1e-3 and abs(by - ay) < 1e-3:
                if abs(ax - args.node[0]) < 1e-3 or abs(bx - args.node[0]) < 1e-3:
                    at_node.append((min(ax, bx), max(ax, bx), amps))
    total = sum(columns.values())
    print("M6-M7 cuts over the partition: %.1f mA in %d columns" % (total * 1e3, len(columns)))
    for x, amps in sorted(columns.items()):
        print("  x %8.3f um  %7.2f mA  %5.1f%%" % (x, amps * 1e3, 100.0 * amps / total if total else 0.0))
    for left, right, amps in sorted(at_node):
        ohms = args.sheet * (right - left) / args.width
        print("pin stripe %.3f-%.3f um at y %.3f: %.3f mA, %.2f ohm, %.2f mV"
              % (left, right, args.node[1], amps * 1e3, ohms, amps * ohms * 1e3))


if __name__ == "__main__":
    main()
