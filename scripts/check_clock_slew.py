#!/usr/bin/env python3
# Clock-path slew against the SDC's limit

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import LANE_COPIES, LEVELS, Check, final, final_prefix, mode_sdc, output_dir, run  # noqa: E402
from check_flat_timing import LEFS, LIB_DIR, OPENROAD  # noqa: E402

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

# Threads of each timing run; runs go side by side (--jobs)
THREADS = 2


def clock_limits(path):
    # Read set_max_transition ... -clock_path lines and the clocks that they name
    text = open(path).read()
    clocks = re.findall(r"create_clock\s+.*?-name\s+(\S+)", text)
    limits = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        if "set_max_transition" not in line or "-clock_path" not in line:
            continue
        value = float(re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line).group(1))
        if "all_clocks" in line:
            named = clocks
        else:
            found = re.search(r"get_clocks\s+\{?([^}\]]+)", line)
            named = found.group(1).split() if found else clocks
        for clock in named:
            limits[clock] = min(value, limits.get(clock, value))
    return limits


def measure(check, level, mode, sdc, limits, corner, out, revision="base"):
    # The row-mask revision differs only in its lane, alone and in the top
    lane = final_prefix("aida_lane", revision)
    if level == "aida_lane":
        netlists = [lane + ".v"]
        spef = lane + ".spef"
    else:
        netlists = [final(level, "v")]
        spef = final(level, "spef")
    blocks = []
    if level == "aida_mvu":
        netlists += [lane + ".v", final("aida_fe", "v")]
        blocks = [(copy, lane + ".spef") for copy in LANE_COPIES] + [("u_fe", final("aida_fe", "spef"))]
    needed = netlists + [spef] + [spef for _, spef in blocks]
    if not check.require(sorted(set(needed))):
        return
    environment = dict(os.environ)
    environment.update({
        "FLAT_LEVEL": level,
        "FLAT_CORNERS": corner,
        "FLAT_LIB_DIR": LIB_DIR,
        "FLAT_LEFS": " ".join(LEFS),
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_SPEF": spef,
        "FLAT_BLOCK_SPEFS": " ".join("%s %s" % pair for pair in blocks),
        "FLAT_SDC": sdc,
        "SLEW_LIMITS": " ".join("%s %s" % item for item in limits.items()),
    })
    name = level if revision == "base" else "%s_%s" % (level, revision)
    log_path = os.path.join(out, "%s_%s_%s.log" % (name, mode, corner))
    command = [OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), "scripts/clock_slew.tcl"]
    over = []
    worst = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("slew: over"):
                over.append(line.split()[2:])
            elif line.startswith("slew: worst"):
                worst.append(line.split()[2:])
            elif line.startswith(("read:", "Error")):
                print("info  " + line.strip(), flush=True)
        status = process.wait()
    key = "clock_slew_%s_%s" % (name, mode)
    if status != 0 or not worst:
        check.broken("%s %s at %s: the run ended with status %d (log %s)" % (name, mode, corner.upper(), status, log_path))
        return
    for corner_name, clock, slew, pins, pin in worst:
        limit = limits.get(clock)
        print("info  %s %s %s %s: worst %.1f ps at %s over %s pins, limit %s" % (
            name, mode, corner_name.upper(), clock, float(slew), pin, pins, "%.1f ps" % limit if limit else "none"), flush=True)
    by_clock = {}
    for corner_name, clock, slew, pin in over:
        by_clock.setdefault(clock, []).append((float(slew), pin))
    for clock, pins in sorted(by_clock.items()):
        slew, pin = max(pins)
        check.fail("%s %s at %s: %d pins of %s over %.1f ps, the worst %.1f ps at %s"
                   % (name, mode, corner.upper(), len(pins), clock, limits[clock], slew, pin), key)
    if not by_clock:
        check.ok("%s %s at %s: every clock-tree pin within its limit" % (name, mode, corner.upper()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", default="flow/constraints")
    parser.add_argument("--level", action="append", choices=LEVELS, help="measure only these levels")
    parser.add_argument("--out", default=output_dir("clock_slew"))
    parser.add_argument("--base-only", action="store_true", help="leave out the row-mask revision")
    parser.add_argument("--jobs", type=int, default=4, help="timing runs side by side, two threads each")
    args = parser.parse_args()
    check = Check("clock_slew")
    files = sorted(glob.glob(os.path.join(args.sdc_dir, "*.sdc")))
    print("clock slew: reading set_max_transition -clock_path in %d constraint files" % len(files), flush=True)
    if not files:
        check.broken("no constraint files in %s" % args.sdc_dir)
        return check.finish()

    # Find the limits of each level's constraints in both modes, as the grade names them
    limited = []
    for level in sorted(args.level or LEVELS):
        for mode in MODES:
            path = os.path.join(args.sdc_dir, os.path.basename(mode_sdc(level, mode)))
            if not check.require([path]):
                continue
            limits = clock_limits(path)
            if limits:
                print("info  %s limits %s" % (path, ", ".join("%s to %.1f ps" % item for item in sorted(limits.items()))), flush=True)
                limited.append((level, mode, path, limits))
            else:
                print("info  %s sets no clock-path slew limit" % path, flush=True)
    if not limited:
        check.ok("no constraint file limits the slew on clock paths, so there is nothing to measure")
        return check.finish()

    # Measure each limited level and mode at every corner, in both revisions where the lane differs
    os.makedirs(args.out, exist_ok=True)
    runs = []
    for level, mode, path, limits in limited:
        revisions = ["base"] + (["rowmask"] if level in ("aida_lane", "aida_mvu") and not args.base_only else [])
        for revision in revisions:
            for corner in CORNERS:
                runs.append((level, mode, path, limits, corner, revision))
    print("clock slew: %d timing runs, %d side by side" % (len(runs), args.jobs), flush=True)

    def one(run_args):
        level, mode, path, limits, corner, revision = run_args
        print("clock slew: %s %s %s at %s" % (level, revision, mode, corner.upper()), flush=True)
        measure(check, level, mode, path, limits, corner, args.out, revision)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in [pool.submit(one, run_args) for run_args in runs]:
            future.result()
    return check.finish()


if __name__ == "__main__":
    run(main, "clock_slew")
