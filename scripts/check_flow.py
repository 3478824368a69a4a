#!/usr/bin/env python3
# Layout results check for CI

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import BUILD, pending_key, read_pending  # noqa: E402

ROUTED_STAGES = ("7_drt", "8_final")

failures = []


def verdict(pending, key, good, message):
    key = pending_key(key)
    if good:
        print("ok    " + message)
    elif key in pending:
        print("OPEN  %s (listed as %s: %s)" % (message, key, pending[key]))
    else:
        failures.append(key)
        print("FAIL  %s [%s]" % (message, key))


def read_summary(path):
    values = {}
    for line in open(path):
        key, _, value = line.partition(":")
        values[key.strip()] = value.strip()
    return values


def number(text):
    match = re.match(r"\s*(-?[\d.]+)", text or "")
    return float(match.group(1)) if match else None


def unrouted_nets(def_path):
    # Count signal nets with two or more pins and no wiring
    count = 0
    first = None
    in_nets = False
    entry = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(entry)
            entry = []
            head = text.split("+")[0]
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
            if pins >= 2 and "ROUTED" not in text:
                count += 1
                first = first or head.split()[1]
    return count, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--pending", help="open items, if not signoff/pending; a planted-fault test gives an empty file")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    for level in args.levels:
        print("check flow %s" % level)
        summary_path = os.path.join(args.build, level, "reports", "summary.txt")
        if not os.path.exists(summary_path):
            verdict(pending, "flow_%s_summary" % level, False, "%s has no layout summary" % level)
            continue
        summary = read_summary(summary_path)
        stage = summary.get("stage reached", "none")
        routed = stage in ROUTED_STAGES
        verdict(pending, "flow_%s_routed" % level, routed, "%s reached %s" % (level, stage))

        setup = number(summary.get("setup WNS / TNS ps at SS"))
        hold = number(summary.get("hold WNS / TNS ps at FF"))
        verdict(pending, "flow_%s_setup" % level, setup is not None and setup >= 0.0,
                "%s setup WNS at SS %s ps" % (level, setup))
        verdict(pending, "flow_%s_hold" % level, hold is not None and hold >= 0.0,
                "%s hold WNS at FF %s ps" % (level, hold))

        if routed:
            violations = number(summary.get("router violations"))
            verdict(pending, "flow_%s_drc" % level, violations == 0,
                    "%s router violations %s" % (level, summary.get("router violations")))
            def_path = os.path.join(args.build, level, "layout", stage + ".def")
            if os.path.exists(def_path):
                count, first = unrouted_nets(def_path)
                verdict(pending, "flow_%s_unrouted" % level, count == 0,
                        "%s unrouted signal nets: %d%s" % (level, count, " (first %s)" % first if first else ""))
            else:
                verdict(pending, "flow_%s_unrouted" % level, False, "%s has no %s.def" % (level, stage))

        # Read the supply and macro checks of the floorplan log
        log = os.path.join(args.build, level, "logs", "1_floorplan.log")
        if os.path.exists(log):
            text = open(log, errors="replace").read()
            supply = re.findall(r"\[ERROR PSM-\d+\].*|unconnected.*(?:VDD|VSS).*", text)
            verdict(pending, "flow_%s_supply" % level, not supply,
                    "%s power grid connected%s" % (level, ": " + supply[0] if supply else ""))
        else:
            verdict(pending, "flow_%s_supply" % level, False, "%s has no floorplan log" % level)

    print("CHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
