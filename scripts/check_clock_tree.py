#!/usr/bin/env python3
# Clock insertion delay and skew at the registers of every level

import argparse
import csv
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import LANE_COPIES, LEVELS, Check, final, mode_sdc, output_dir, run  # noqa: E402
from check_flat_timing import LEFS, LIB_DIR, OPENROAD  # noqa: E402

CORNERS = ("ss", "tt", "ff")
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
    cells = []
    chains = []
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("tree: done"):
                done = True
            elif line.startswith("tree: "):
                rows.append(line.split()[1:])
            elif line.startswith("cells: "):
                cells.append(line.split()[1:])
            elif line.startswith("chain: "):
                chains.append(line.split()[1:])
            elif line.startswith(("read:", "Error")):
                print("info  " + line.strip(), flush=True)
        status = process.wait()
    if status != 0 or not done:
        check.broken("%s at %s: the run ended with status %d (log %s)" % (level, corner.upper(), status, log_path))
        return None
    return rows, cells, chains


def offsets(text):
    designed = {}
    for item in text or []:
        group, _, value = item.partition("=")
        designed[group] = float(value)
    return designed


def judge_top(check, table, designed, args):
    # Insertion and skew of clk_core at SS over every level, the designed offsets taken out
    rows = [row for row in table if row[0] == "aida_mvu" and row[1] == "SS" and row[2] == "clk_core"]
    every = [row for row in rows if row[3] == "all"]
    top = [row for row in rows if row[3] == "top"]
    if not every or not top:
        check.broken("aida_mvu at SS: no clk_core insertion measured")
        return
    low, high = every[0][5], every[0][7]
    if high > args.insertion_limit:
        check.fail_over("clk_core insertion reaches %.1f ps at SS, over %.0f ps" % (high, args.insertion_limit),
                        args.insertion_key, high)
    else:
        check.ok("clk_core insertion %.1f to %.1f ps at SS over every level, within %.0f ps" % (low, high, args.insertion_limit))
    top_mean = top[0][6]
    shifted = []
    for row in rows:
        group = row[3]
        if group == "all":
            continue
        offset = designed.get(group, 0.0)
        shifted += [row[5] - offset, row[7] - offset]
        check.info("%s registers %.1f ps from the top's mean at SS (designed %+.1f ps)" % (group, row[6] - top_mean, offset))
    skew = max(shifted) - min(shifted)
    if skew > args.skew_limit:
        check.fail("clk_core skew beyond the designed offsets %.1f ps at SS, over %.1f ps" % (skew, args.skew_limit),
                   "clock_skew")
    else:
        check.ok("clk_core skew beyond the designed offsets %.1f ps at SS (all levels %.1f ps), within %.1f ps"
                 % (skew, high - low, args.skew_limit))


def judge_chain(check, level, items, args):
    # A link between two buffers that drives no wire only adds delay, which the top's clock stage may place by design.
    # Inside a partition such a link is the tree builder's own balance, and is reported.
    names = items[0::2]
    wires = [float(wire) for wire in items[1::2]]
    designed = [any(name.startswith(prefix) for prefix in args.designed) for name in names]
    bare = [index for index, wire in enumerate(wires)
            if wire < args.repeater_wire and not (designed[index] or designed[index + 1])]
    text = "%d tree buffers in a row, %s to %s, wire %s fF" % (len(names), names[0], names[-1],
                                                                 "/".join("%.1f" % wire for wire in wires))
    if bare and level == "aida_mvu":
        check.fail("%s: %s, %d links that drive no wire" % (level, text, len(bare)), "clock_chain")
    elif bare:
        check.info("%s: %s, %d links that drive no wire, the tree builder's own balance inside the partition"
                   % (level, text, len(bare)))
    elif any(designed):
        check.info("%s: %s, delay line and trunk of the clock stage" % (level, text))
    else:
        check.info("%s: %s, repeaters" % (level, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", default="flow/constraints")
    parser.add_argument("--level", action="append", choices=LEVELS, help="measure only these levels")
    parser.add_argument("--out", default=output_dir("clock_tree"))
    parser.add_argument("--corner", action="append", choices=CORNERS, help="measure only at these corners")
    parser.add_argument("--insertion-limit", type=float, default=450.0, help="clk_core insertion at SS, ps")
    parser.add_argument("--insertion-key", default="clock_insertion", help="pending key of the insertion target, to which a grade adds its suffix")
    parser.add_argument("--skew-limit", type=float, default=129.4, help="skew beyond the designed offsets at SS, ps")
    parser.add_argument("--offset", action="append", help="designed offset GROUP=PS of a group's mean from the top's")
    parser.add_argument("--repeater-wire", type=float, default=1.0,
                        help="wire capacitance (fF) between two buffers of a chain that makes them repeaters")
    parser.add_argument("--designed", action="append", default=[],
                        help="name prefix of buffers that the clock stage places by design (trunk, delay lines)")
    parser.add_argument("--table", help="judge the top again from a clock_tree.csv of an earlier run, without timing")
    args = parser.parse_args()
    designed = offsets(args.offset)
    check = Check("clock_tree")

    # Judge a recorded table alone
    if args.table:
        print("clock tree: judging the top from %s" % args.table, flush=True)
        if not check.require([args.table]):
            return check.finish()
        with open(args.table) as handle:
            table = [(row["level"], row["corner"], row["clock"], row["registers_of"], int(row["count"]),
                      float(row["insertion_min_ps"]), float(row["insertion_mean_ps"]), float(row["insertion_max_ps"]))
                     for row in csv.DictReader(handle)]
        judge_top(check, table, designed, args)
        return check.finish()

    cell_table = []
    os.makedirs(args.out, exist_ok=True)
    table = []
    for level in args.level or LEVELS:
        sdc = os.path.join(args.sdc_dir, os.path.basename(mode_sdc(level)))
        for corner in args.corner or CORNERS:
            print("clock tree: %s at %s" % (level, corner.upper()), flush=True)
            measured = measure(check, level, sdc, corner, args.out)
            if measured is None:
                continue
            rows, cells, chains = measured
            for corner_name, clock, group, count, area in cells:
                if corner == "ss":
                    cell_table.append((level, clock, group, int(count), float(area)))
                    print("info  %s %s %s: %s tree buffers and inverters, %.2f um2" % (level, clock, group, count,
                                                                                       float(area)), flush=True)
            for corner_name, length, *items in chains:
                if corner == "ss":
                    judge_chain(check, level, items, args)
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

    if "aida_mvu" in (args.level or LEVELS):
        judge_top(check, table, designed, args)

    # Keep the tables for the documents
    with open(os.path.join(args.out, "clock_cells.csv"), "w") as output:
        output.write("level,clock,cells_of,count,area_um2\n")
        for level, clock, group, count, area in cell_table:
            output.write("%s,%s,%s,%d,%.3f\n" % (level, clock, group, count, area))
    with open(os.path.join(args.out, "clock_tree.csv"), "w") as output:
        output.write("level,corner,clock,registers_of,count,insertion_min_ps,insertion_mean_ps,insertion_max_ps,skew_ps\n")
        for level, corner, clock, group, count, low, mean, high in table:
            output.write("%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f\n" % (level, corner, clock, group, count, low, mean, high, high - low))
    return check.finish()


if __name__ == "__main__":
    run(main, "clock_tree")
