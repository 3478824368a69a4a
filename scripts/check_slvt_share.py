#!/usr/bin/env python3
# SLVT share of the final netlists

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import LEVELS, Check, final_netlist, run  # noqa: E402

LIMIT_PCT = 25.0
COPIES = {"aida_lane": 4, "aida_fe": 1, "aida_mvu": 1}
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")


def count(path, level):
    # Count standard cells with a function, leaving out fill, tap and decap cells
    modules = netlist.read_verilog(path)
    if level not in modules:
        raise ValueError("no module %s in %s" % (level, path))
    cells = 0
    slvt = 0
    for master, number in netlist.cell_counts(modules[level]).items():
        match = STANDARD_CELL.match(master)
        if not match or netlist.PHYSICAL_ONLY.match(master):
            continue
        cells += number
        if match.group(1) == "SL":
            slvt += number
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a netlist other than the level's final one")
    parser.add_argument("--level", action="append", choices=LEVELS, help="check only these levels, with no overall share")
    args = parser.parse_args()
    levels = args.level or LEVELS
    paths = {level: final_netlist(level) for level in LEVELS}
    for item in args.netlist:
        level, path = item.split("=", 1)
        paths[level] = path
    check = Check("slvt_share")
    print("slvt share: at most %.0f%% of cells per level and overall" % LIMIT_PCT, flush=True)

    # Each level on its own
    totals = [0, 0]
    complete = True
    for level in levels:
        if not check.require([paths[level]]):
            complete = False
            continue
        cells, slvt = count(paths[level], level)
        share = 100.0 * slvt / cells if cells else 0.0
        message = "%s: %d of %d cells are SLVT (%.2f%%)" % (level, slvt, cells, share)
        if cells == 0:
            check.fail("%s: no standard cells in %s" % (level, paths[level]), "slvt_share_%s" % level)
        elif share > LIMIT_PCT:
            check.fail(message + ", above %.0f%%" % LIMIT_PCT, "slvt_share_%s" % level)
        else:
            check.ok(message)
        totals[0] += COPIES[level] * cells
        totals[1] += COPIES[level] * slvt

    # The whole unit, each lane counted four times
    if complete and len(levels) == len(LEVELS):
        share = 100.0 * totals[1] / totals[0]
        message = "overall: %d of %d cells are SLVT (%.2f%%)" % (totals[1], totals[0], share)
        if share > LIMIT_PCT:
            check.fail(message + ", above %.0f%%" % LIMIT_PCT, "slvt_share_total")
        else:
            check.ok(message)
    else:
        print("info  no overall share without every level's netlist", flush=True)
    return check.finish()


if __name__ == "__main__":
    run(main, "slvt_share")
