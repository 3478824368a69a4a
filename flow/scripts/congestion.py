#!/usr/bin/env python3
"""Global-route overflow by area, from the router's congestion report."""

import argparse
import collections
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=20.0, help="square bin size in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)
    bins = collections.Counter()
    kinds = collections.Counter()
    text = open(args.report).read()
    for match in pattern.finditer(text):
        kind, amount, x, y = match.group(1), int(match.group(2)), float(match.group(3)), float(match.group(4))
        bins[(int(x // args.bin) * args.bin, int(y // args.bin) * args.bin)] += amount
        kinds[kind] += amount
    print(f"congestion: {sum(kinds.values())} overflow in all, " + ", ".join(f"{k.lower()} {v}" for k, v in kinds.items()))
    for (x, y), amount in bins.most_common(args.top):
        print(f"congestion: x {x:6.0f} to {x + args.bin:4.0f} um, y {y:6.0f} to {y + args.bin:4.0f} um: {amount}")


if __name__ == "__main__":
    main()
