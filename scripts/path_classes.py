#!/usr/bin/env python3
# Failing endpoints by path class

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# First matching rule names the class: start pattern, end pattern, class
RULES = [
    (r"scan_in", r".", "scan ports"),
    (r".", r"scan_out", "scan ports"),
    (r"^rst_n$|core_rst|u_reset", r"^axi_", "reset-gated AXI4 outputs"),
    (r"^axi_", r".", "AXI4 inputs"),
    (r"^rst_n$", r".", "reset into the partition's registers"),
    (r".", r"^axi_", "AXI4 outputs"),
    (r"u_macro/rd_out", r"operand_|u_core\.x_|u_regfile", "SRAM read into the operand flops"),
    (r"u_macro/rd_out", r".", "SRAM read, other loads"),
    (r".", r"u_macro/", "SRAM inputs"),
    (r"operand_[ab]\d*_q", r"u_mul\d*\.", "multiply, operands to partial products"),
    (r"u_mul\d*\.(low|high)_(low|high)_q", r"u_mul\d*\.product", "multiply, partial products to product"),
    (r"u_mul\d*\.product", r"psum_q", "row adder, products to partial sum"),
    (r"psum_q", r"^psum_", "partial sums to the lane's pins"),
    (r"^(op|ld|acc|st|ctl|sts|accc)_[a-z_]+(\[\d+\])?$", r".", "channel ports, inputs"),
    (r".", r"^(op|ld|acc|st|ctl|sts|accc|psum)_[a-z_]+(\[\d+\])?$", "channel ports, outputs"),
    (r"u_mul\d*\.product|operand_[ab]\d*_q", r"result_q", "ALU result select"),
    (r"u_control\.operand_q", r"alu_execute_q", "lane operation into the ALU"),
    (r"row_align|rotat", r".", "rotator"),
    (r".", r"row_align|rotat", "rotator"),
    (r"u_lane\d/.*psum_q", r"u_accumulator\.u_pair", "channel hops of the reduction tree"),
    (r"u_accumulator\.u_pair\d+\.", r"u_accumulator\.u_sum\.", "pair adders"),
    (r"u_accumulator\.u_sum\.|u_accumulator\..*current_q", r"row_values_q", "accumulators"),
    (r"u_fe/|^u_core|^u_mem", r"u_lane\d/", "channel hops, front end to lanes"),
    (r"u_lane\d/", r"u_fe/", "channel hops, lanes to front end"),
    (r"acc_valid_q|acc_row_q", r"vector_data_q", "lane accumulator rows"),
    (r"u_core\.x_", r"u_core\.m_", "front-end execute stage"),
    (r"u_core\.u_(mul|div)\.", r"u_regfile", "front-end multiply and divide write-back"),
    (r"u_axi\.u_write", r".", "AXI4 write buffer"),
]


def classify(start, end):
    for start_pattern, end_pattern, name in RULES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "others"


def endpoints(args, level, corner, out):
    # Time one level at one corner on its final netlists and the sign-off parasitics of that corner
    lib_dir = os.path.join(netlist.PLATFORM, "lib", "NLDM")
    lefs = [os.path.join(netlist.PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + netlist.CELL_LEFS
    tag = corner.upper()
    final = lambda name: "%s/%s/final/%s" % (args.build, name, name)
    parasitics = lambda name: "%s/%s/parasitics/%s.spef" % (args.signoff, name + args.grade, tag)
    netlists = [final(level) + ".v"]
    blocks = []
    if level == "aida_mvu":
        netlists += [final("aida_lane") + ".v", final("aida_fe") + ".v"]
        blocks = [(copy, parasitics("aida_lane")) for copy in ("u_lane0", "u_lane1", "u_lane2", "u_lane3")]
        blocks.append(("u_fe", parasitics("aida_fe")))
    environment = dict(os.environ)
    environment.update({
        "FLAT_LEVEL": level, "FLAT_CORNERS": corner, "FLAT_LIB_DIR": lib_dir, "FLAT_LEFS": " ".join(lefs),
        "FLAT_NETLISTS": " ".join(netlists), "FLAT_SPEF": parasitics(level),
        "FLAT_BLOCK_SPEFS": " ".join("%s %s" % pair for pair in blocks),
        "FLAT_SDC": "flow/constraints/%s%s.sdc" % (level, args.grade if args.constraints is None else args.constraints),
        "ENDPOINT_OUT": out, "ENDPOINT_CHECKS": "ss max" if corner == "ss" else "ff min", "ENDPOINT_SLACK": "0.0",
    })
    for path in netlists + [parasitics(level)] + [spef for _, spef in blocks]:
        if not os.path.exists(path):
            sys.exit("path classes: %s is missing" % path)
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", "-threads",
               str(args.threads), "scripts/failing_endpoints.tcl"]
    print("path classes: timing %s at %s" % (level, tag), flush=True)
    with open(out + ".log", "w") as log:
        if subprocess.call(command, env=environment, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit("path classes: the timing run of %s at %s failed, see %s.log" % (level, tag, out))


def summarize(path):
    classes = {}
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            sys.exit("path classes: unparsed line in %s: %s" % (path, line.strip()))
        slack = float(words[3])
        name = classify(words[4], words[5])
        count, worst, total = classes.get(name, (0, 0.0, 0.0))
        classes[name] = (count + 1, min(worst, slack), total + slack)
    print("path classes: %s" % path)
    rows = sorted(classes.items(), key=lambda item: item[1][1])
    for name, (count, worst, total) in rows:
        print("  %-44s %6d %9.1f %11.1f" % (name, count, worst, total))
    print("  %-44s %6d %9.1f %11.1f" % ("all", sum(row[1][0] for row in rows),
                                         min([row[1][1] for row in rows] or [0.0]), sum(row[1][2] for row in rows)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="folder of the levels' final layouts")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--grade", default="", help="suffix of the grade's sign-off runs, as _1g2")
    parser.add_argument("--constraints", help="suffix of the constraints, the grade's by default")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/checks/path_classes")
    parser.add_argument("--levels", nargs="+", default=["aida_lane", "aida_fe", "aida_mvu"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--read", nargs="*", help="summarize these endpoint lists and time nothing")
    args = parser.parse_args()
    if args.read is not None:
        for path in args.read:
            summarize(path)
        return
    os.makedirs(args.out, exist_ok=True)
    for level in args.levels:
        for corner in args.corners:
            out = os.path.join(args.out, "%s_%s.txt" % (level, corner))
            endpoints(args, level, corner, out)
            summarize(out)


if __name__ == "__main__":
    main()
