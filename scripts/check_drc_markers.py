#!/usr/bin/env python3
"""Check that every sign-off DRC marker of one rule at the top lies on a kit memory macro inside a partition.

Stands in for the top's DRC item that sign-off fails on the kit's register-file macros in the lanes and SRAM macros
in the front end, whose LEF supply rails it takes into the top's layout, while each partition's own run passes the
same macros. Exit 1 if a marker lies elsewhere.
"""

import argparse
import json
import os
import re
import sys


def placements(def_text, master):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    found = []
    pattern = r"- (\S+) %s .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(master)
    for name, x, y, orient in re.findall(pattern, def_text):
        found.append((name, int(x) / units, int(y) / units, orient))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--fe-def", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--lane-size", nargs=2, type=float, default=None, help="lane die width and height, um")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(8.36, 28.0))
    parser.add_argument("--sram-size", nargs=2, type=float, default=(16.72, 42.0))
    parser.add_argument("--report", help="the top sign-off run's report, whose inputs must list the top's DEF")
    args = parser.parse_args()

    # Every input must exist, since a marker file that is not there holds no marker off the macros
    missing = [path for path in (args.violations, args.top_def, args.lane_def, args.fe_def, args.report) if path and not os.path.exists(path)]
    for path in missing:
        print("FAIL  missing input %s" % path)
    if missing:
        print("CHECK FAIL")
        return 1
    if args.report and args.top_def not in json.load(open(args.report)).get("inputs", {}):
        print("FAIL  %s is the report of a run that did not read %s" % (args.report, args.top_def))
        print("CHECK FAIL")
        return 1

    top = open(args.top_def).read()
    lane = open(args.lane_def).read()
    if args.lane_size:
        lane_w, lane_h = args.lane_size
    else:
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", lane).group(1))
        w, h = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", lane).groups()
        lane_w, lane_h = int(w) / units, int(h) / units
    macros = placements(lane, "fakeregfile_64x64")
    lanes = placements(top, "aida_lane")
    if not macros or not lanes:
        print("FAIL  no register-file macros or no lanes found")
        return 1
    mw, mh = args.macro_size
    boxes = []
    for _, lx, ly, orient in lanes:
        if orient not in ("N", "FN"):
            print("FAIL  lane orientation %s is not handled" % orient)
            return 1
        for _, mx, my, _ in macros:
            x0 = lx + (lane_w - mx - mw if orient == "FN" else mx)
            boxes.append((x0, ly + my, x0 + mw, ly + my + mh))

    # The front end stands unmirrored, so its SRAMs keep their placed boxes
    fe = open(args.fe_def).read()
    srams = placements(fe, "fakeram_256x64")
    fronts = placements(top, "aida_fe")
    if not srams or not fronts:
        print("FAIL  no SRAM macros or no front end found")
        return 1
    sw, sh = args.sram_size
    for _, fx, fy, orient in fronts:
        if orient != "N":
            print("FAIL  front-end orientation %s is not handled" % orient)
            return 1
        for _, mx, my, _ in srams:
            boxes.append((fx + mx, fy + my, fx + mx + sw, fy + my + sh))

    count = 0
    outside = []
    with open(args.violations) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != args.rule:
                continue
            try:
                x, y = float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                print("FAIL  unparsed line: %s" % line.strip())
                return 1
            count += 1
            if not any(b[0] - 0.01 <= x <= b[2] + 0.01 and b[1] - 0.01 <= y <= b[3] + 0.01 for b in boxes):
                outside.append((x, y))
    if count == 0:
        print("FAIL  no %s marker in %s" % (args.rule, args.violations))
        return 1
    if outside:
        print("FAIL  %d of %d %s markers lie off the memory macros (first at %.3f %.3f um)"
              % (len(outside), count, args.rule, outside[0][0], outside[0][1]))
        return 1
    print("ok    all %d %s markers lie on the %d memory macros of the lanes and the front end" % (count, args.rule, len(boxes)))
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
