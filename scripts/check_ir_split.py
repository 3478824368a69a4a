#!/usr/bin/env python3
# Static IR drop shared between the levels

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import LEVELS, PARTITIONS, Check, limits_file, read_limits, run, run_name, signoff_report  # noqa: E402

TOTAL_PCT = 3.0


def read_share(check, level, path):
    # Each level's share of the drop is its limit in the locked limits of the grade
    if not check.require([path]):
        return None
    value = read_limits(level, path).get("limits", {}).get("ir_drop_pct")
    if value is None:
        check.broken("%s: no limits.ir_drop_pct in %s" % (level, path))
        return None
    return float(value)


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
                        help="a report other than the level's sign-off report")
    parser.add_argument("--limits", action="append", default=[], metavar="LEVEL=PATH",
                        help="limits other than the level's locked ones")
    parser.add_argument("--rowmask", action="store_true", help="the row-mask revision's lane and top runs")
    args = parser.parse_args()
    revision = "rowmask" if args.rowmask else "base"
    if args.rowmask:
        print("ir split: row-mask revision", flush=True)
    names = {level: run_name(level, revision) for level in LEVELS}
    paths = {level: signoff_report(level, revision) for level in LEVELS}
    limits = {level: limits_file(level) for level in LEVELS}
    given = dict(item.split("=", 1) for item in args.report)
    paths.update(given)
    limits.update(dict(item.split("=", 1) for item in args.limits))
    check = Check("ir_split")

    # The shares, which the row-mask revision takes from the same limits
    shares = {level: read_share(check, level, limits[level]) for level in LEVELS}
    print("ir split: shares %s, %.1f%% in all" % (", ".join(
        "%s %s" % (level, "%g%%" % shares[level] if shares[level] is not None else "unknown") for level in LEVELS), TOTAL_PCT),
        flush=True)

    # Each level against its share
    drops = {}
    for level in LEVELS:
        drop = read_drop(check, level, paths[level], names[level])
        if drop is None:
            continue
        if level not in given and not check.require_run(level, revision):
            continue
        drops[level] = drop
        if shares[level] is None:
            continue
        message = "%s: %.3f%% static drop (share %g%%)" % (level, drop, shares[level])
        if drop > shares[level]:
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
