#!/usr/bin/env python3
# Static IR drop shared between the levels

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import LEVELS, PARTITIONS, Check, run  # noqa: E402

SHARES = {"aida_lane": 0.5, "aida_fe": 0.5, "aida_mvu": 2.5}
TOTAL_PCT = 3.0


def read_drop(check, level, path, name):
    # Take the figure only from a report of this level in which the ir check ran
    if not check.require([path]):
        return None
    report = json.load(open(path))
    if report.get("name") != name:
        check.broken("%s holds the report of %s, not %s" % (path, report.get("name"), name))
        return None
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        check.broken("%s: the ir check did not run in %s" % (level, path))
        return None
    value = report.get("figures", {}).get("ir_drop_pct")
    if value is None:
        check.broken("%s: no ir_drop_pct figure in %s" % (level, path))
        return None
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="a report other than build/signoff/LEVEL/report.json")
    parser.add_argument("--rowmask", action="store_true", help="the row-mask revision's lane and top runs")
    args = parser.parse_args()
    names = {level: level for level in LEVELS}
    if args.rowmask:
        names.update({"aida_lane": "aida_lane_eco", "aida_mvu": "aida_mvu_eco"})
        print("ir split: row-mask revision", flush=True)
    paths = {level: "build/signoff/%s/report.json" % names[level] for level in LEVELS}
    for item in args.report:
        level, path = item.split("=", 1)
        paths[level] = path
    check = Check("ir_split")
    print("ir split: %.1f%% per partition, %.1f%% at the top, %.1f%% in all" % (SHARES["aida_lane"], SHARES["aida_mvu"], TOTAL_PCT), flush=True)

    # Each level against its share
    drops = {}
    for level in LEVELS:
        drop = read_drop(check, level, paths[level], names[level])
        if drop is None:
            continue
        drops[level] = drop
        message = "%s: %.3f%% static drop (share %.1f%%)" % (level, drop, SHARES[level])
        if drop > SHARES[level]:
            check.fail(message, "ir_split_%s" % level)
        else:
            check.ok(message)

    # The worst partition and the top add
    if len(drops) == len(LEVELS):
        worst = max(PARTITIONS, key=lambda level: drops[level])
        total = drops[worst] + drops["aida_mvu"]
        message = "%s %.3f%% + top %.3f%% = %.3f%% (limit %.1f%%)" % (worst, drops[worst], drops["aida_mvu"], total, TOTAL_PCT)
        if total > TOTAL_PCT:
            check.fail(message, "ir_split_total")
        else:
            check.ok(message)
    else:
        print("info  no sum without all three levels' figures", flush=True)
    return check.finish()


if __name__ == "__main__":
    run(main, "ir_split")
