#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_common import LANE_COPIES, LEVELS, Check, final, final_prefix, mode_sdc, output_dir, run  # noqa: E402

LEF_DIR = os.path.join(netlist.PLATFORM, "lef")
LEFS = [os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")] + netlist.CELL_LEFS
LIB_DIR = os.path.join(netlist.PLATFORM, "lib", "NLDM")
OPENROAD = os.environ.get("OPENROAD", "openroad")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--out", default=output_dir("flat"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc", help="constraints other than the level's own for the mode")
    parser.add_argument("--lane", default=final_prefix("aida_lane"),
                        help="the lane's final files without their suffix, for the row-mask revision")
    args = parser.parse_args()
    check = Check("flat_timing_%s" % args.level)
    sdc = args.sdc or mode_sdc(args.level, args.mode)
    print("flat timing: %s, mode %s, setup at SS and hold at FF, constraints %s" % (args.level, args.mode, sdc), flush=True)

    # Every netlist and parasitics file of the level and its partitions
    netlists = [final(args.level, "v")]
    blocks = []
    if args.level == "aida_mvu":
        netlists += [args.lane + ".v", final("aida_fe", "v")]
        blocks = [(copy, args.lane + ".spef") for copy in LANE_COPIES] + [("u_fe", final("aida_fe", "spef"))]
        print("flat timing: lanes from %s" % args.lane, flush=True)
    needed = netlists + [final(args.level, "spef"), sdc] + [spef for _, spef in blocks] + LEFS
    if not check.require(sorted(set(needed))):
        print("flat timing: nothing was timed, since the inputs above are missing", flush=True)
        return check.finish()

    # Time the whole hierarchy in one run
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "%s_%s.log" % (args.level, args.mode))
    environment = dict(os.environ)
    environment.update({
        "FLAT_LEVEL": args.level,
        "FLAT_MODE": args.mode,
        "FLAT_LIB_DIR": LIB_DIR,
        "FLAT_LEFS": " ".join(LEFS),
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_SPEF": final(args.level, "spef"),
        "FLAT_BLOCK_SPEFS": " ".join("%s %s" % pair for pair in blocks),
        "FLAT_SDC": sdc,
    })
    command = [OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "scripts/flat_timing.tcl"]
    results = []
    boundaries = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat: result"):
                results.append(line.split()[2:])
            elif line.startswith("flat: boundary"):
                boundaries.append(line.split()[2:])
            elif line.startswith(("flat:", "read:", "Error")):
                print("info  " + line.strip(), flush=True)
        status = process.wait()
    print("info  log in %s" % log_path, flush=True)
    if status != 0 or not results:
        check.broken("the timing run ended with status %d and %d results" % (status, len(results)))
        return check.finish()

    # Slack per clock, in the libraries' unit (ps)
    print("%-6s %-6s %-6s %-10s %10s %12s %8s" % ("mode", "corner", "check", "clock", "WNS ps", "TNS ps", "failing"), flush=True)
    for mode, corner, delay, clock, worst, total, failing in results:
        kind = "setup" if delay == "max" else "hold"
        if worst == "none":
            print("%-6s %-6s %-6s %-10s %10s %12s %8s" % (mode, corner, kind, clock, "-", "-", "0"), flush=True)
            continue
        print("%-6s %-6s %-6s %-10s %10.1f %12.1f %8s" % (mode, corner, kind, clock, float(worst), float(total), failing), flush=True)
        if float(worst) < 0:
            check.fail("%s %s slack of %s at %s is %.1f ps, total %.1f ps over %s endpoints"
                       % (mode, kind, clock, corner.upper(), float(worst), float(total), failing),
                       "flat_timing_%s_%s" % (args.level, clock))

    # Worst path through each partition boundary
    for fields in boundaries:
        mode, corner, delay, path = fields[:4]
        if fields[4] == "none":
            print("info  %s %s: no path through %s" % (corner.upper(), "setup" if delay == "max" else "hold", path), flush=True)
            continue
        slack, start, end = float(fields[4]), fields[5], fields[6]
        message = "%s %s through %s: %.1f ps, %s to %s" % (corner.upper(), "setup" if delay == "max" else "hold", path, slack, start, end)
        if slack < 0:
            check.fail(message, "flat_timing_%s_boundary" % args.level)
        else:
            check.ok(message)
    if not check.failures:
        check.ok("no negative slack in mode %s across %d clocks" % (args.mode, len({row[3] for row in results})))
    return check.finish()


if __name__ == "__main__":
    run(main, "flat_timing")
