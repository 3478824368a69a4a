#!/usr/bin/env python3
# Known control outputs after each reset

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Check, run  # noqa: E402

SCENARIOS = ("core", "fab", "pass", "all")
BENCH = "tests/aida_reset_x_tb.sv"


def prepare(args, check):
    # List the top's RTL, the macro models and the bench, from the design file
    design_file = os.path.join(args.root, "designs", "aida_mvu.json")
    if not check.require([design_file]):
        return 1
    design = json.load(open(design_file))
    files = design["files"] + [macro["model"] for macro in design["macros"] if "model" in macro] + [BENCH]
    paths = [os.path.join(args.root, path) for path in files]
    if not check.require(paths):
        return 1
    # Take each reset's minimum length at nominal clocks from the specification's table
    spec = os.path.join(args.root, "doc", "spec.rst")
    if not check.require([spec]):
        return 1
    lengths = dict(re.findall(r"^(core|fab|pass)_rst_n\s.*?\s([0-9.]+) ns\s*$", open(spec).read(), re.M))
    for name in ("core", "fab", "pass"):
        if name not in lengths:
            check.broken("no minimum length of %s_rst_n in %s" % (name, spec))
            return 1
        print("reset_x: %s_rst_n held low for %s ns" % (name, lengths[name]), flush=True)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for name in ("core", "fab", "pass"):
            handle.write("+define+%s_RESET_NS=%s\n" % (name.upper(), lengths[name]))
        handle.write("\n".join(paths) + "\n")
    print("reset_x: %d source files listed in %s" % (len(paths), os.path.join(args.out, "files.f")), flush=True)
    return 0


def judge(args, check):
    # Read each scenario's log and exit status
    for scenario in SCENARIOS:
        log = os.path.join(args.out, scenario + ".log")
        status = os.path.join(args.out, scenario + ".status")
        if not check.require([log, status]):
            continue
        text = open(log).read()
        code = open(status).read().strip()
        unknown = re.findall(r"^reset_x: %s FAIL, (.*)$" % scenario, text, re.M)
        for line in unknown[:5]:
            check.fail("%s reset: %s" % (scenario, line), "reset_x_%s" % scenario)
        if code != "0" and not unknown:
            check.broken("%s reset: the simulator ended with status %s" % (scenario, code))
        elif re.search(r"^reset_x: %s known" % scenario, text, re.M) and code == "0":
            check.ok("%s reset: every control output known once the reset acted" % scenario)
        elif code == "0":
            check.broken("%s reset: the bench ended without its verdict" % scenario)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True, help="work folder of the run")
    parser.add_argument("--root", default=".", help="checkout whose RTL is simulated")
    args = parser.parse_args()
    check = Check("reset_x")
    print("reset_x %s" % args.step, flush=True)
    if args.step == "prepare":
        status = prepare(args, check)
        return max(status, check.finish()) if check.failures else status
    judge(args, check)
    return check.finish()


if __name__ == "__main__":
    run(main, "reset_x")
