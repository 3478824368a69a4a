#!/usr/bin/env python3
# Row-mask endpoint timing

import argparse
import os
import re
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import REVISIONS, Check, final_prefix, mode_sdc, output_dir, run, signoff_run  # noqa: E402
from check_flat_timing import LEFS, LIB_DIR, OPENROAD  # noqa: E402

# Instance pattern and pin of each group, in the netlist's flat names
GROUPS = [
    ("write_enable", r"u_bank\d+\.u_copy\d+", "wen_in"),
    ("partial_sum", r"g_slot\[\d+\]\.u_slot\.psum_q\[\d+\].*", "D"),
    ("slot_valid", r"g_slot\[\d+\]\.u_slot\.(valid_\w+|write_valid)_q\$.*", "D"),
    ("row_valid", r"(ld|acc)_valid_q\$.*", "D"),
    ("row_mask", r"rowmask_q\[\d+\].*", "D"),
]
GROUP_COUNTS = {"write_enable": 8, "partial_sum": 128, "slot_valid": 20, "row_valid": 2, "row_mask": 8}

# Groups whose drivers the row-mask change loads; the partial-sum data path is left as it is
LOADED = ("write_enable", "slot_valid", "row_valid", "row_mask")

RESULT = re.compile(r"^eco: result (\S+) (\S+) (ss|ff) (max|min) (\d+) (\d+) (\S+)(?: (\d+) (\S+) (\S+))?$")
GROUP = re.compile(r"^eco: group (\S+) (\S+) (?:none 0|pins (\d+))$")
UNANNOTATED = re.compile(r"^eco: unannotated \S+ (\d+) (\d+) ?(\S*)$")


def revision_files(revision):
    prefix = final_prefix("aida_lane", revision)
    parasitics = signoff_run("aida_lane", revision, "parasitics")
    return prefix, {"ss": os.path.join(parasitics, "SS.spef"), "ff": os.path.join(parasitics, "FF.spef")}


def setup_floors(reserve):
    return {group: reserve for group in LOADED} if reserve else {}


def time_revision(revision, sdc, out, threads, floors):
    prefix, spefs = revision_files(revision)
    log_path = os.path.join(out, "%s.log" % revision)
    environment = dict(os.environ)
    environment.update({
        "ECO_REVISION": revision,
        "ECO_GROUPS": " ".join("%s {^%s$} %s" % group for group in GROUPS),
        "FLAT_LEVEL": "aida_lane",
        "FLAT_LIB_DIR": LIB_DIR,
        "FLAT_LEFS": " ".join(LEFS),
        "FLAT_NETLISTS": prefix + ".v",
        "FLAT_SPEF": "",
        "FLAT_CORNER_SPEFS": " ".join("%s %s" % pair for pair in spefs.items()),
        "FLAT_BLOCK_SPEFS": "",
        "FLAT_SDC": sdc,
        "ECO_SETUP_FLOORS": " ".join("%s %s" % item for item in floors.items()),
    })
    command = [OPENROAD, "-no_init", "-no_splash", "-exit", "-threads", str(threads), "scripts/eco_paths.tcl"]
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("eco: group", "eco: unannotated", "read:", "Error")):
                print("info  %s: %s" % (revision, line.strip()), flush=True)
        status = process.wait()
    return status, lines, log_path


def read_revision(revision, folder):
    # An earlier run's log, judged again without timing
    log_path = os.path.join(folder, "%s.log" % revision)
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    return 0, lines, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=output_dir("eco_paths"))
    parser.add_argument("--sdc", default=mode_sdc("aida_lane"))
    parser.add_argument("--revision", choices=REVISIONS, action="append")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--reserve", type=float, default=0.0,
                        help="setup slack in ps that the groups loaded by the row-mask change keep (the partial sums keep 0)")
    parser.add_argument("--logs", help="judge the logs of an earlier run in this folder, without timing")
    args = parser.parse_args()
    revisions = args.revision or list(REVISIONS)
    floors = setup_floors(args.reserve)
    check = Check("eco_paths")
    if args.logs:
        print("eco paths: %s, judging the logs in %s" % (" and ".join(revisions), args.logs), flush=True)
    else:
        print("eco paths: %s, setup at SS and hold at FF with sign-off parasitics, constraints %s"
              % (" and ".join(revisions), args.sdc), flush=True)
    if floors:
        print("eco paths: setup of %s against the %.0f ps reserve, partial sums and hold against 0 ps"
              % (", ".join(LOADED), args.reserve), flush=True)

    # Every netlist, parasitics file and view that the runs read, or the logs to judge again
    if args.logs:
        needed = [os.path.join(args.logs, "%s.log" % revision) for revision in revisions]
    else:
        needed = [args.sdc] + LEFS
        for revision in revisions:
            prefix, spefs = revision_files(revision)
            needed += [prefix + ".v"] + list(spefs.values())
    found = check.require(sorted(set(needed)))
    if not args.logs:
        found = all([check.require_run("aida_lane", revision) for revision in revisions]) and found
    if not found:
        print("eco paths: nothing was timed, since the inputs above are missing", flush=True)
        return check.finish()

    # Time the revisions side by side, one thread each, or read the earlier run's logs
    os.makedirs(args.out, exist_ok=True)
    runs = {}

    def time_one(name):
        runs[name] = time_revision(name, args.sdc, args.out, args.threads, floors)

    if args.logs:
        runs.update({name: read_revision(name, args.logs) for name in revisions})
    else:
        workers = [threading.Thread(target=time_one, args=(name,)) for name in revisions]
        for worker in workers:
            worker.start()
        for worker in workers:
            worker.join()

    # Slack per group, in ps
    rows = []
    print("%-8s %-13s %-6s %5s %6s %9s %8s  %s" % ("lane", "group", "check", "pins", "paths", "slack ps", "failing", "worst path"), flush=True)
    for revision in revisions:
        status, lines, log_path = runs[revision]
        print("info  %s: log in %s" % (revision, log_path), flush=True)
        results = [RESULT.match(line) for line in lines]
        results = [match for match in results if match]
        found = {match.group(2): match.group(3) for match in map(GROUP.match, lines) if match}
        if status != 0 or "eco: done" not in lines:
            check.broken("%s: the timing run ended with status %d before its last group" % (revision, status))
            continue
        annotation = [match for match in map(UNANNOTATED.match, lines) if match]
        if not annotation:
            check.broken("%s: the run gave no count of nets without parasitics" % revision)
        elif int(annotation[0].group(2)):
            check.broken("%s: %s loaded nets have no parasitics (%s)" % (revision, annotation[0].group(2), annotation[0].group(3)))
        else:
            check.info("%s: every loaded net has parasitics, %s unloaded drivers have none" % (revision, annotation[0].group(1)))
        for name, _, _ in GROUPS:
            pins = found.get(name)
            if name == "row_mask" and revision == "base":
                if pins:
                    check.broken("base: %s row mask flops, which only the revision has" % pins)
                continue
            if pins is None:
                check.broken("%s: group %s matches no endpoint" % (revision, name))
                continue
            if int(pins) != GROUP_COUNTS[name]:
                check.broken("%s: group %s has %s endpoints against %d" % (revision, name, pins, GROUP_COUNTS[name]))
        for match in results:
            _, group, corner, delay, pins, paths, slack, failing, start, end = match.groups()
            kind = "setup" if delay == "max" else "hold"
            if slack == "none":
                check.broken("%s: no timed path into group %s at %s %s" % (revision, group, corner.upper(), kind))
                continue
            rows.append((revision, group, kind, float(slack)))
            print("%-8s %-13s %-6s %5s %6s %9.2f %8s  %s -> %s"
                  % (revision, group, kind, pins, paths, float(slack), failing, start, end), flush=True)
            if int(paths) < int(pins):
                check.info("%s: %s of %s %s endpoints have no %s path" % (revision, int(pins) - int(paths), pins, group, kind))
            floor = floors.get(group, 0.0) if kind == "setup" else 0.0
            if float(slack) < floor and floor:
                check.fail("%s %s %s slack at %s is %.2f ps, under the %.0f ps reserve at %s endpoints"
                           % (revision, group, kind, corner.upper(), float(slack), floor, failing))
            elif float(slack) < 0:
                check.fail("%s %s %s slack at %s is %.2f ps over %s endpoints"
                           % (revision, group, kind, corner.upper(), float(slack), failing))

    # One table for the run record
    table_path = os.path.join(args.out, "eco_paths.csv")
    with open(table_path, "w") as table:
        table.write("revision,group,check,slack_ps\n")
        for row in rows:
            table.write("%s,%s,%s,%.2f\n" % row)
    print("info  table in %s" % table_path, flush=True)
    if not check.failures and floors:
        check.ok("no negative slack in %d groups, and the loaded groups keep %.0f ps of setup slack"
                 % (len({row[:2] for row in rows}), args.reserve))
    elif not check.failures:
        check.ok("no negative slack in %d groups" % len({row[:2] for row in rows}))
    return check.finish()


if __name__ == "__main__":
    run(main, "eco_paths")
