# Reporting for the project's own checks

import json
import os
import re
import sys
import tomllib

LEVELS = ("aida_lane", "aida_fe", "aida_mvu")
PARTITIONS = ("aida_lane", "aida_fe")
LANE_COPIES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
REVISIONS = ("base", "rowmask")

# Build folder and speed grade, which checks/checks.mk exports for make GRADE=1g2 (BUILD may move the build folder)
BUILD = os.environ.get("CHECK_BUILD") or "build"
GRADE = os.environ.get("CHECK_GRADE", "")

# Sign-off runs stay in build/signoff under the configuration's name, whatever build folder they read
SIGNOFF_RUNS = "build/signoff"


# The row-mask revision changes the lane, and the top only by the lane inside it
ROWMASK_LEVELS = ("aida_lane", "aida_mvu")


def revised(level, revision):
    return revision == "rowmask" and level in ROWMASK_LEVELS


def level_folder(level, revision="base"):
    return level + "_eco" if revised(level, revision) else level


def final_prefix(level, revision="base"):
    return "%s/%s/final/%s" % (BUILD, level_folder(level, revision), level)


def final(level, suffix, revision="base"):
    return "%s.%s" % (final_prefix(level, revision), suffix)


def final_netlist(level, revision="base"):
    return final(level, "v", revision)


def build_dir(*parts):
    return os.path.join(BUILD, *parts)


def run_name(level, revision="base"):
    return level + GRADE + ("_eco" if revised(level, revision) else "")


def signoff_run(level, revision="base", *parts):
    return os.path.join(SIGNOFF_RUNS, run_name(level, revision), *parts)


def signoff_report(level, revision="base"):
    return signoff_run(level, revision, "report.json")


def mode_sdc(level, mode="func"):
    # The grade has functional constraints of its own and shares the shift mode's
    if mode == "shift":
        return "flow/constraints/%s_shift.sdc" % level
    return "flow/constraints/%s%s.sdc" % (level, GRADE)


def settings_files(level):
    # Later files win: the grade's settings source the level's own and then the grade's
    files = ["flow/%s/setup.tcl" % level]
    if GRADE:
        files += ["flow/%s%s/setup.tcl" % (level, GRADE), "flow/grade%s.tcl" % GRADE]
    return files


def limits_file(level):
    return "signoff/%s%s.limits.toml" % (level, GRADE)


def read_limits(level, path=None):
    with open(path or limits_file(level), "rb") as handle:
        return tomllib.load(handle)


def pending_key(key):
    return key + GRADE


def output_dir(*parts):
    folder = os.path.join("build", "checks", GRADE.lstrip("_")) if GRADE else os.path.join("build", "checks")
    return os.path.join(folder, *parts)


def read_pending(path=None):
    # Keep only rows whose key has no colon, which belong to these scripts
    path = path or os.environ.get("CHECK_PENDING") or "signoff/pending"
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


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
        # A grade's items stand in the pending list under keys of their own, so a key gets the grade's suffix
        self.judge(message, pending_key(key or self.name))

    def judge(self, message, key):
        if key in self.pending:
            self.opened.append(message)
            print("OPEN  %s (listed as %s)" % (message, key), flush=True)
            return
        self.failures.append(message)
        print("FAIL  %s [%s]" % (message, key), flush=True)

    def fail_over(self, message, key, value, unit="ps"):
        # A listed miss stays open only up to the figure that its pending row starts with, and fails above it
        key = pending_key(key)
        if key not in self.pending:
            return self.judge(message, key)
        match = re.match(r"(-?\d+(?:\.\d+)?) %s\b" % unit, self.pending[key])
        if not match:
            return self.broken("%s, and the pending row %s starts with no figure in %s" % (message, key, unit))
        listed = float(match.group(1))
        if value > listed:
            self.failures.append(message)
            print("FAIL  %s, worse than the %.1f %s that %s lists [%s]" % (message, listed, unit, key, key), flush=True)
            return
        return self.judge(message, key)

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

    def require_run(self, level, revision="base"):
        # A grade's build folder moves with BUILD, so its sign-off run must be one that read this build's layout
        if not GRADE:
            return True
        report = signoff_report(level, revision)
        if not self.require([report]):
            return False
        layout = final(level, "def", revision)
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        if layout not in inputs:
            self.broken("%s is no run of %s, which its inputs do not list" % (signoff_run(level, revision), layout))
            return False
        return True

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


# Paths for make and the shell tests, as in: python3 scripts/check_common.py final aida_lane lef
HELPERS = {
    "final": final,
    "prefix": final_prefix,
    "build": build_dir,
    "run": signoff_run,
    "sdc": mode_sdc,
    "limits": limits_file,
    "key": pending_key,
    "out": output_dir,
}

if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in HELPERS:
        sys.exit("usage: check_common.py {%s} ARGUMENTS" % ",".join(HELPERS))
    print(HELPERS[sys.argv[1]](*sys.argv[2:]))
