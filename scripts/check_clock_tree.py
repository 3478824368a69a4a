#!/usr/bin/env python3
# Clock insertion delay and skew at the registers of every level

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import LANE_COPIES, LEVELS, Check, run  # noqa: E402
from check_flat_timing import LEFS, LIB_DIR, OPENROAD, final  # noqa: E402

CORNERS = ("ss", "ff")
PARTITIONS = LANE_COPIES + ("u_fe",)


def measure(check, level, sdc, corner, out):
    netlists = [final(level, "v")]
    blocks = []
    if level == "aida_mvu":
        netlists += [final("aida_lane", "v"), final("aida_fe", "v")]
        blocks = [(copy, final("aida_lane", "spef")) for copy in LANE_COPIES] + [("u_fe", final("aida_fe", "spef"))]
    needed = netlists + [final(level, "spef"), sdc] + [spef for _, spef in blocks]
    if not check.require(sorted(set(needed))):
        return None
    environment = dict(os.environ)
    environment.update({
        "FLAT_LEVEL": level,
        "FLAT_CORNERS": corner,
        "FLAT_LIB_DIR": LIB_DIR,
        "FLAT_LEFS": " ".join(LEFS),
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_SPEF": final(level, "spef"),
        "FLAT_BLOCK_SPEFS": " ".join("%s %s" % pair for pair in blocks),
        "FLAT_SDC": sdc,
        "TREE_PARTITIONS": " ".join(PARTITIONS),
    })
    log_path = os.path.join(out, "%s_%s.log" % (level, corner))
    command = [OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", "4", "scripts/clock_tree.tcl"]
    rows = []
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("tree: done"):
                done = True
            elif line.startswith("tree: "):
                rows.append(line.split()[1:])
            elif line.startswith(("read:", "Error")):
                print("info  " + line.strip(), flush=True)
        status = process.wait()
    if status != 0 or not done:
        check.broken("%s at %s: the run ended with status %d (log %s)" % (level, corner.upper(), status, log_path))
        return None
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", default="flow/constraints")
    parser.add_argument("--level", action="append", choices=LEVELS, help="measure only these levels")
    parser.add_argument("--out", default="build/checks/clock_tree")
    args = parser.parse_args()
    check = Check("clock_tree")
    os.makedirs(args.out, exist_ok=True)
    table = []
    for level in args.level or LEVELS:
        sdc = os.path.join(args.sdc_dir, level + ".sdc")
        for corner in CORNERS:
            print("clock tree: %s at %s" % (level, corner.upper()), flush=True)
            rows = measure(check, level, sdc, corner, args.out)
            if rows is None:
                continue
            clocked = [row for row in rows if row[2] == "all"]
            if not clocked:
                check.fail("%s at %s: no clock reaches a register" % (level, corner.upper()), "clock_tree_%s" % level)
                continue
            for corner_name, clock, group, count, low, mean, high in rows:
                low, mean, high = float(low), float(mean), float(high)
                table.append((level, corner_name.upper(), clock, group, int(count), low, mean, high))
                print("info  %s %s %s %s: %s registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps"
                      % (level, corner_name.upper(), clock, group, count, low, high, mean, high - low), flush=True)
            check.ok("%s at %s: %s measured" % (level, corner.upper(), ", ".join(
                "%s %d registers, skew %.1f ps" % (row[1], int(row[3]), float(row[6]) - float(row[4])) for row in clocked)))

    # Keep the table for the documents
    with open(os.path.join(args.out, "clock_tree.csv"), "w") as output:
        output.write("level,corner,clock,registers_of,count,insertion_min_ps,insertion_mean_ps,insertion_max_ps,skew_ps\n")
        for level, corner, clock, group, count, low, mean, high in table:
            output.write("%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f\n" % (level, corner, clock, group, count, low, mean, high, high - low))
    return check.finish()


if __name__ == "__main__":
    run(main, "clock_tree")
