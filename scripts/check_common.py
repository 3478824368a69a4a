# Reporting for the project's own checks

import os
import re
import sys

LEVELS = ("aida_lane", "aida_fe", "aida_mvu")
PARTITIONS = ("aida_lane", "aida_fe")
LANE_COPIES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


def read_pending(path="signoff/pending"):
    # Keep only rows whose key has no colon, which belong to these scripts
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def final_netlist(level):
    return "build/%s/final/%s.v" % (level, level)


class Check:
    def __init__(self, name):
        self.name = name
        self.pending = read_pending()
        self.failures = []
        self.opened = []

    def info(self, message):
        print("info  " + message, flush=True)

    def ok(self, message):
        print("ok    " + message, flush=True)

    def fail(self, message, key=None):
        key = key or self.name
        if key in self.pending:
            self.opened.append(message)
            print("OPEN  %s (listed as %s)" % (message, key), flush=True)
            return
        self.failures.append(message)
        print("FAIL  %s [%s]" % (message, key), flush=True)

    def fail_over(self, message, key, value, unit="ps"):
        # A listed miss stays open only up to the figure that its pending row starts with, and 1% above it
        if key not in self.pending:
            return self.fail(message, key)
        match = re.match(r"(-?\d+(?:\.\d+)?) %s\b" % unit, self.pending[key])
        if not match:
            return self.broken("%s, and the pending row %s starts with no figure in %s" % (message, key, unit))
        listed = float(match.group(1))
        if value > listed + abs(listed) * 0.01:
            self.failures.append(message)
            print("FAIL  %s, worse than the %.1f %s that %s lists [%s]" % (message, listed, unit, key, key), flush=True)
            return
        return self.fail(message, key)

    def broken(self, message):
        # A check that could not run fails whatever the pending list says
        self.failures.append(message)
        print("FAIL  %s" % message, flush=True)

    def require(self, paths):
        # A missing input fails even where the pending list names the item, since nothing was checked
        missing = [path for path in paths if not os.path.exists(path)]
        for path in missing:
            self.broken("missing input %s" % path)
        return not missing

    def finish(self):
        if self.failures:
            verdict = "FAIL"
        elif self.opened:
            verdict = "PASS with %d open" % len(self.opened)
        else:
            verdict = "PASS"
        print("%s %s" % (self.name.upper(), verdict), flush=True)
        return 1 if self.failures else 0


def run(main, name):
    # A crash is a failure, never a pass
    try:
        status = main()
    except Exception as error:  # noqa: BLE001
        print("FAIL  the check stopped: %s: %s" % (type(error).__name__, error), flush=True)
        print("%s FAIL" % name.upper(), flush=True)
        status = 1
    sys.exit(status)
